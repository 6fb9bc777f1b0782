Elastic buffer underflow with marker gaps
=========================================

The deskew reader starts a round only when the latest PHY has written it, so an alignment-marker gap on
the latest PHY stops the reader for 20 cycles while the mapper keeps reading. The fill then falls by up
to 20 words and the fill part of Cm brings it back at one word a frame (specification, section Elastic
buffer fill). The PCS removes 20 blocks in every 16,384 x 20 block times of each PHY, and the FlexE
overhead comes every 20,461 blocks (specification, section Rates and the slot cap).

Every aligned run of the skew sweep with marker gaps flags an elastic buffer underflow (events bit 4).
The sweep (``+test=skew_point +skew_gaps=1``) and ``+test=skew`` put one 20-block gap into every
overhead frame of 1,001 blocks. That is a gap rate of 2.0%, 327 times the specified 61.0 ppm. This
record checks whether the buffer also underflows at the specified spacings.

Cause
-----

``Cm_ff`` counts every block time as a slot block. At 77 slots a stop of 20 cycles costs 77 blocks, or
19.9 words. With one stop every 1,001 cycles that is 9.5 words in each frame of 478 cycles, which the
fill part must make up. Inside the dead band it gives at most one word a frame, and outside the band an
eighth of the error, so the fill would settle 8 x 9.5 = 76 words below its target of 72. The buffer
runs empty instead. At the specified marker spacing the same stop comes once in 327,680 cycles, which
is 0.03 words a frame, and the fill has some 685 frames to recover from each dip.

Test
----

``+test=mgaps`` sets up the group as a skew sweep point and runs the marker gaps at the specified
spacing. The fill is read by the probe of the directed runs, so the test refuses to start without
``BENCH_PROBES``.

.. list-table:: Marker-gap run
   :header-rows: 1

   * - setting
     - value
   * - calendar
     - 77 slots, the earliest PHY fully equipped
   * - skew
     - the latest PHY ``+skew_blocks`` behind the earliest (428 blocks, the testbench's limit), its
       clock edge 0.8 ns ahead (``+skew_phase``)
   * - overhead spacing
     - 20,461 blocks (``+spacing``)
   * - marker gaps
     - 5 receive cycles (20 blocks) of each PHY in every 81,920 receive cycles, at a phase drawn per
       PHY; ``+gap_frames=1`` puts one gap into every overhead frame as ``+test=skew`` does, the latest
       PHY's in the first round after its mark
   * - framer
     - ``L`` = 478 core cycles
   * - group offset
     - +100 ppm for odd seeds, -100 ppm for even ones (``+ppm``)
   * - watched window
     - three gap periods (``+periods``), 245,760 receive cycles or about 983,000 core cycles, from the
       first steady state (fill within 6 words of the target)

The case fails on an underflow or overflow of the elastic buffer seen by the probe or in the events
register, on a realignment, mark mismatch, skew alarm or deskew overflow, on any block delivered out of
order or corrupt, or when the latest PHY took no gap in the window. ``make marker-gaps`` runs four seeds
at the specified spacing and two at an overhead spacing of 1,001 blocks with the specified marker
spacing, and holds the failing cases to the row ``elastic_underflow`` of signoff/pending. ``make
marker-gaps-bad`` runs the gaps of the skew sweep, one per frame of 1,001 blocks, over one gap period,
and that case must fail the check.

Results
-------

Run mgaps-2.0 is ``make marker-gaps`` and ``make marker-gaps-bad`` on the RTL of release 2.0 (57 s and
8 s on 4 cores). No case at the specified marker spacing underflows, so signoff/pending has no
``elastic_underflow`` row.

.. list-table:: Run mgaps-2.0
   :header-rows: 1

   * - case
     - overhead spacing
     - gaps
     - offset (ppm)
     - fill at the start
     - fill in the window
     - result
   * - ``S20461:s1``
     - 20,461
     - specified
     - +100
     - 75
     - 51 to 77
     - pass
   * - ``S20461:s2``
     - 20,461
     - specified
     - -100
     - 66
     - 49 to 75
     - pass
   * - ``S20461:s3``
     - 20,461
     - specified
     - +100
     - 79
     - 51 to 79
     - pass
   * - ``S20461:s4``
     - 20,461
     - specified
     - -100
     - 72
     - 49 to 75
     - pass
   * - ``S1001:s1``
     - 1,001
     - specified
     - +100
     - 68
     - 48 to 75
     - pass
   * - ``S1001:s2``
     - 1,001
     - specified
     - -100
     - 66
     - 45 to 74
     - pass
   * - ``S1001F:s1`` (bad input)
     - 1,001
     - every frame
     - +100
     - 48
     - 0 to 49
     - underflow of 1,557 words, 357 corrupt blocks

Every PHY took three gaps of 5 receive cycles in each window, and the measured skew at the ports was
426.7 to 426.8 core periods. The lowest fill is 20 to 27 words below the fill at the start, about the
20 words of one gap. The two runs at 1,001 blocks behave
like those at 20,461, so the overhead spacing plays no part, and the underflow of the sweep comes from
the gap rate alone. Lines from the logs::

  case marker_gaps/S20461:s2: PASS fill 49..75, 66 at the start; gap cycles per phy 15 15 15 15 in 245760 receive cycles (latest phy 3); skew 426.79, -100 ppm, 3788063 blocks checked
  case marker_gaps/S1001F:s1: FAIL underflow 1557 words, 357 data errors (corrupted block: expected port 1 frame 75 round 49 slot 19, got 0000004012c18cdc1); fill 0..49, 48 at the start; gap cycles per phy 1605 1600 1605 1605 in 81920 receive cycles (latest phy 0)

The skew sweep keeps its gap in every frame, because it places the latest PHY's gap where it costs the
deskew buffer most, and it judges alignment and deskew overflow only.

Not checked
-----------

* The gap phases are drawn at random, not placed at the lowest fill of a frame. The margin below the
  lowest fill seen is 45 words.
* Only the slot cap (77 slots) at the highest framer rate was run. A gap during a calendar switch is
  covered by the calendar switch sweep, at its own short spacing.
* Each run watches three gap periods. The fill was not traced between the gaps, and longer runs were
  not made.
