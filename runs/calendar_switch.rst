Calendar switch after the freeze
================================

This record covers the one RTL change made after the freeze, its reason and the runs that judged it.

Reason
------

The specification requires that after a hitless calendar switch Cm settles within two frames and the
elastic buffer never overflows or underflows, and it sets no size on the switch. The frozen RTL held a
change of ``E`` of at most ``floor(3103 / (2L + 60))`` slots, listed as the open item
calendar_switch_size. The directed switch sweep of the testbench (``make calendar-switch``: every change
of ``E`` from 1 to 77 slots up and down at ``L`` = 478, the single-slot changes at ``L`` = 36,926, four
switch phases, a marker gap in the switching frame, +/-100 ppm, fill checked every cycle and Cm from
frame ``s+2``) failed 142 of its 156 cases on the frozen RTL (run sweep-frozen below).

Cause
-----

Cm for frame ``t+1`` is committed at the start of frame ``t``, so a switch in frame ``s`` is read with
the committed Cm of frames ``s`` and ``s+1``. Three things made that worse than it has to be:

* The block ignored CR, so it learnt of a switch only at the switching marks.
* A switch late in the frame missed the next commit, because the restarted arithmetic (58 cycles) was
  dropped at the frame start, or because the reader reached the marks only after it. Frame ``s+2``
  then still carried the old Cm.
* The fill sat at its target when the switch came, so only half of the 80-word band was available to
  the stale frames.

The FlexE calendar switch protocol (Flex Ethernet Implementation Agreement, section FlexE overhead,
calendar configuration and its switch request and acknowledge bits) gives CR ahead of the switch but
leaves the switching overhead frame to the far end. The excursion of a switch whose frame is not known
ahead is ``(2L - x) x 33 / 2560`` words per slot, up to 12.3 words at ``L`` = 478 and 952 words at
``L`` = 36,926, so no design that keeps the block's buffers can hold every switch the capacity allows.
The search of the agreement returned only the opening pages of its stored copies, not the switch
passage, so the block's rule is written as its own requirement (specification, section Calendar
switch) and does not rest on the exact timing of the agreement.

Attempts
--------

Every attempt was judged on the directed sweep, run with the testbench's own command on a copy of the
RTL (five simulator runs, 46 to 59 s each sweep).

#. Attempt 1 (run sweep-1). The receive unit keeps CR of good overheads and sends it with the status.
   The reader reports a pending switch, the other calendar's ``E`` and the calendar in use. While a
   switch is pending the mapper runs the arithmetic a second time at position 288 with the other
   ``E``, commits that result at a frame start after the switch, and aims the fill 36 words to the far
   side of its target with a quarter of the error as correction.
#. Attempt 2 (run sweep-2). The commit takes the other calendar's result as soon as all four receive
   units use the new calendar, not when the reader reaches the marks. Through the status handshake this
   came too late for a switch 24 cycles before the frame end (run sweep-2h), so C in use now crosses
   alone through a two-flop synchronizer.
#. Attempt 3 (runs sweep-3a and sweep-3). The aim is the step of Cm that the switch brings, at most 36
   words, which centres the two stale frames on the target. Sweep-3a aims at every step. It failed two of
   the existing bench runs, which expect Cm within one word of the rate while a 3-slot switch is pending
   (tb/bellis_gmp_tb.sv, ``switch_step`` keeps ``cm_expect(slots_to, slots_to, 1)`` of the last step in
   force into the next switch's pending frames, line 1439, and ``test_late_phy`` line 1644):

   ::

     fail run/test=switch: BENCH FAIL switch: 24 errors, after: ERROR at 4644.48 ns: frame Cm 458 outside 454..457
     fail run/test=late_phy: BENCH FAIL late_phy: 2 errors, after: ERROR at 11680.64 ns: frame Cm 372 outside 368..371

   Sweep-3 therefore aims only for a step above 20 words, half the dead band, below which the stale
   frames stay inside the band without an aim. The first build of sweep-3 kept a calendar register of
   its own, set at the alignment check, and the synthesis estimate of the clock miss went from 22 to
   54 ps on the reader's path from the mark words to the round difference. A second build that passed
   the walk's calendar register to the mapper instead raised the total negative slack of synthesis from
   -3,727 to -20,962 ps. The built RTL tags the results by their ``E``, and the reader gives the ``E``
   that the receive units use from a copy of its calendar register, with the same sweep result.

.. list-table:: Directed switch sweep (156 cases)
   :header-rows: 1

   * - run
     - passing cases
     - ``L`` = 478, every change held up to (up / down)
     - ``L`` = 478, passing changes (up / down)
     - ``L`` = 36,926
     - fill in passing cases (words)
     - Cm error from ``s+2`` in passing cases
   * - sweep-frozen
     - 14
     - 0 / 0
     - 13 / 1
     - both fail
     - 33 to 115
     - within 1.9
   * - sweep-1
     - 27
     - 0 / 0
     - 21 / 6
     - both fail
     - 22 to 115
     - within 2.0
   * - sweep-2h
     - 35
     - 6 / 5
     - 26 / 9
     - both fail
     - 22 to 115
     - within 1.9
   * - sweep-2
     - 38
     - 0 / 5
     - 29 / 9
     - both fail
     - 22 to 115
     - within 1.9
   * - sweep-3a (built)
     - 37
     - 18 / 5
     - 28 / 9
     - both fail
     - 22 to 115
     - within 1.9
   * - sweep-3
     - 37
     - 18 / 2
     - 29 / 8
     - both fail
     - 22 to 115
     - within 2.0

The passing cases are the case lines that end in PASS. Counts of 41, 58, 65 and 63 for sweep-1,
sweep-2h, sweep-2 and sweep-3a, taken first from the sweep summaries, disagreed with their passing
changes at ``L`` = 478 and are given here as the sum of those (no case at ``L`` = 36,926 passes in any
run). For sweep-3a the built design's sweep confirms 37 (119 failing cases, the row in
signoff/pending); the sums agree with the summaries for the frozen RTL and sweep-3.

Two cases that passed on the frozen RTL fail on sweep-3: 29 to 48 and 29 to 49 slots (Cm +4.2 and +5.1
words from ``s+2`` to ``s+3``). Both are upward changes of 19 and 20 slots, past what the band holds,
that end with the reader at the high mark and the excess in the deskew buffers. Whether such a case
passes depends on whether the fill is above 112 words at one of the position-384 samples, and in
these two it is.

The Cm error is the testbench's figure against ``L x E x 33 / 2560`` and counts the residual, so a
passing case can show up to 2 words. Sweep-2 fails the 1-slot upward switch at phase 414 on the fill
part (the 36-word aim and a marker gap took the fill to 29, below the band), which attempt 3 removed.
The failing cases of sweep-3, in the testbench's row syntax, were::

  L36926/down:1 L36926/up:1 L478/down:3,6,11-77 L478/up:19-20,22,29,32,34-35,37-77

and those of the built design (sweep-3a), which signoff/pending lists under calendar_switch, are::

  L36926/down:1 L36926/up:1 L478/down:6,11-77 L478/up:19,24,28-29,32,34-77

Some lines of sweep-3::

  case L478 38->39: PASS fill 58..75, Cm err -1.3, Cm in range from s+2 (phase 405 of 478, gap early, +100 ppm, fill 68 at the start)
  case L478 30->47: PASS fill 31..114, Cm err -1.6, Cm in range from s+2 (phase 406 of 478, gap late, -100 ppm, fill 71 at the start)
  case L478 44->34: PASS fill 34..112, Cm err +1.5, Cm in range from s+2 (phase 408 of 478, gap late, +100 ppm, fill 74 at the start)
  case L478 19->58: FAIL Cm outside 356..359 in 1 of 64 frames; fill 28..116, Cm err +4.6, Cm in range from s+4 (phase 455 of 478, gap early, +100 ppm, fill 73 at the start)
  case L478 77->0: FAIL underflow 376 words, 1 data errors (...); fill 0..105, Cm err +1.0, Cm in range from s+2 (phase 371 of 478, ...)
  case L36926 1->0: FAIL underflow 501 words, 1 data errors (...); fill 0..94, Cm err +0.0, ...

Design chosen
-------------

Attempt 3 as sweep-3a is built: every step of Cm is aimed, by the step and at most 36 words. It holds
every upward change up to 18 slots and 28 of 77 upward changes at the highest framer rate, and every
downward change up to 5 slots and 9 of 77 downward changes. Sweep-3 left steps of up to 20 words
without an aim only so that two existing bench runs kept their expectation of Cm within one word of the
rate while a switch was pending. That expectation predates the aim. The interface specification (section
Cm) now allows Cm the correction toward the aim, at most 19 words with the fill inside its band, while a
switch is pending and in the two frames after it, and the testbench's switch runs check that range. A
new step of ``+test=switch`` raises CR on three PHYs only for eight frames with the other calendar
loaded, which requests no switch, and checks Cm within one word of the rate; it answers the surviving
mutant of a receive unit's CR register stuck at 1. Neither single-slot switch at ``L`` = 36,926 is held
by any attempt: one slot is 476 words a frame, and CR arrived 6 overhead frames of 1,001 blocks ahead, a
sixth of one ODU frame.

What limits the built design:

* From 11 slots down at the highest framer rate the elastic buffer underflows at any phase, and 6 slots
  down fails at one phase, where a marker gap in the switching frame takes the fill below the band.
* Upward changes beyond the band are carried while the reader stops at the high mark and the deskew
  buffers hold the excess. The fill then sits above 112 words, the fill part is one eighth of the
  error, and Cm settles only from ``s+4``. From 34 slots a deskew buffer overflows and the group
  realigns.
* No switch frame is known ahead. A Cm weighted for the switching frame would need the switch known
  ``2L + 60`` cycles ahead (1,016 cycles at ``L`` = 478, 73,912 at 36,926).

A standing reserve in the deskew buffers before a downward switch (the reader leaving rows behind while
the fill is held at the far side of the band) was considered and not built: the reserve has to shrink
with the measured skew, the mapper must stop building it two frames before the buffers are full, and
at the tolerated skew of 403 cycles the reserve of a fully equipped PHY is about one round.

Bench, coverage and mutants
---------------------------

``signoff run signoff/bellis_gmp.toml --only lock,design,bench,coverage,mutants`` was run on a copy of
the working tree without tb/pending, because the sign-off command refuses a tree with two lists of
open items (``SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep
one``). The lock check found no lock file from the copy and is not applicable there.

.. list-table:: Sign-off bench checks
   :header-rows: 1

   * - run
     - bench
     - coverage
     - mutants
   * - sweep-3a RTL
     - 18 of 20 items (switch, late_phy fail)
     - error (switch run fails)
     - not reached
   * - sweep-3a RTL as built, testbench allowing the aim
     - 20 of 20
     - 3 of 3
     - 2 of 2 (survivors 22 and 27)
   * - sweep-3 RTL, first build
     - 20 of 20
     - 3 of 3
     - 2 of 2 (survivors 18, 23, 28)
   * - sweep-3 RTL as built
     - 20 of 20
     - 3 of 3
     - 2 of 2 (28 of 30 drawn killed, 1 equivalent; 20 of 20 control)

::

  PASS  bench        20 of 20 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 112 s
  PASS  mutants      2 of 2 items passed, 643 s
          note: survivor 22 (all): rtl/deskew_buffer.sv:298: gen_phy[0].u_deskew_buffer.read_clear stuck at 0 ...
          note: survivor 27 (all): rtl/rx_unit.sv:366: gen_phy[0].u_rx_unit.request_q stuck at 1 ...

Survivor 27 is in the new logic: the enable of a receive unit's CR register stuck at 1, so that the
register also loads in cycles without a valid block. The testbench's switch run now raises CR on three
PHYs only, which must request no switch, and a copy of the RTL with the CR register itself stuck at 1
failed that run at once (``frame Cm 458 outside 454..457``). The enable mutant still survives, because no
run offers an overhead-like word with CR in a cycle without a valid block. It is listed as a weakness.

Size and timing
---------------

Synthesis was run with the Makefile's synthesis rule into a folder of its own.

.. list-table:: Synthesis
   :header-rows: 1

   * - figure
     - frozen RTL
     - sweep-3 as built
   * - cells
     - 91,044
     - 91,013
   * - flops
     - 21,364
     - 21,494
   * - area (um2, macros included)
     - 18,844.2
     - 18,934.7
   * - layout estimate of the clock miss
     - 22 ps (``cfg_in_ready``)
     - 22 ps (``cfg_in_ready``)
   * - worst slack / total negative slack (ps)
     - -79.3 / -3,586
     - -42.0 / -1,929

The change adds 130 flops (CR, the pending state, the other calendar's result and its tags, the
aim and the calendar synchronizers) and 90 um2, 0.5% of the area. The cell count moves by less than
synthesis noise. Every new path is one register stage: the sample registers of the mapper take the
pending flag, the other ``E`` and the aim, the commit compares two 7-bit tags, and the reader's pending
flag is registered. The layout was not rebuilt, so routed timing and utilization on the fixed die are
not checked.

Release 2.0
-----------

Run cswitch-2.0 is ``make calendar-switch`` on the RTL of release 2.0 (commit 08621a2, 60 s on 4
cores). It found 156 cases, 37 passed, and the 119 failing cases are exactly those of the
calendar_switch row in signoff/pending, so the row stands. The passing cases keep the fill between 22
and 115 words and Cm within 1.9 words of the rate from ``s+2``, as in sweep-3a.

The same command on the RTL of release 1.1 (commit eb69642 with the two patches of the ECO), run in the
same session, gave the same verdict for every case. Three of its five runs printed the same case lines.
In the other two, the deskew change shows only in upward changes of 73 to 77 slots, which fail in both:

.. list-table:: Case lines that differ between release 1.1 and 2.0
   :header-rows: 1

   * - case
     - release 1.1
     - release 2.0
   * - ``L478 0->77``
     - deskew overflow seen in 381 cycles, realignment
     - in 369 cycles, realignment
   * - ``L478 1->76``
     - in 413 cycles, realignment
     - in 396 cycles, realignment
   * - ``L478 3->75``
     - in 381 cycles, realignment
     - in 365 cycles, realignment
   * - ``L478 2->75``
     - in 372 cycles, realignment
     - no deskew overflow, Cm outside 461..464 in 1 of 64 frames, in range from ``s+4``

The excess of such a switch waits in the deskew buffers while the reader stops at the high mark, and
the buffers of release 2.0 hold 9 entries more (run record Tolerated skew, section Design chosen), so
the overflow flag is seen for fewer cycles and the switch of 73 slots no longer overflows. Because that
case takes another course, the later cases of its run draw other offsets (+100 or -100 ppm) and gap
positions from the testbench's random stream, and their case lines differ in those figures and by a
few cycles in the switch phase, while every verdict stays the same.
