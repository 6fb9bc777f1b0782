Release 3.2
===========

Release 3.2 mends one fault of release 3.1's deskew reader that simulation at the ports showed, and builds
the block again from the released floorplan: synthesis, placement, clock trees, scan chains and routing
are new, and the outline, pins, pin order, macro places and orientation and the power grid are those of
release 1.0. The mend adds no register, but its compare logic grew synthesis by about 440 cells, half of
the 900 spare gates of the block, so it was not carried as a metal-only ECO.

Fault and mend
--------------

At short overhead spacings a PHY that became ready after the other three could leave the group unaligned
for good. While the PHY was not ready, each of the others took its newest mark as its head and waited. A
head that waited was kept when its PHY's next mark arrived a spacing later, because the newest-mark rule of
release 3.1 applied only when a search took a mark, and the next mark lay unread behind it. Below 221
blocks the wait is two spacings less two cycles, and from 221 to 428 blocks it is 429 cycles, so such a
head could still wait when the returning PHY's first mark came. With the earliest PHY reset at 201 blocks
(67 blocks early), its first mark met heads two frame indices behind, no mark of the set was one frame
behind the others, the set was dropped whole, and the same set formed at every frame. The group stayed
unaligned with only ``mark_mismatch`` and realignment events.

The reader now releases a waiting head as soon as its PHY's mark toggle announces a newer mark. The test is
the one that a search applies to a mark it takes: the head's row against the macros' row counts that the
reader latches at each toggle. From 441 blocks on no mark arrives within the wait, so nothing changes
there. The mend adds no register. One side effect is stated among the specification's known limits: below
429 blocks a group skew of about one spacing or more no longer aligns, because the earliest PHY's head
gives way to its next mark before the latest PHY's mark of the same frame arrives, and a skew beyond the
range raises ``mark_mismatch`` at every frame instead of ``skew_alarm``.

Tests of the change
-------------------

The sign-off bench holds at most 12 runs, so the new test runs as the third part of ``+test=marks``, after
a restart of the testbench (part head_release, also ``+test=head_release``). Its set-ups do not follow the
seed: offsets, clock phases, and the frame index and block of every reset and write are fixed. Each step
must align within two overhead frames of the first read of ``phy_status`` with all four PHYs ready (of
the map write, for the map change), raise no ``skew_alarm``, show no deskew overflow and deliver 400
checked blocks, with the group skew below half the spacing.

===================================  ===================================  ===============================
step                                 release 3.1's RTL (4b155d9)          release 3.2's RTL
===================================  ===================================  ===============================
201 blocks, port 0 67 blocks early,  all four fail at seeds 1 to 12: not  all pass at seeds 1 to 12,
-52 ppm: port 0 reset for 3, 8, 5    aligned after two frames, events     aligned 20 to 100 core periods
and 6 frames                         mark mismatch and realignment        after the ready read
101 blocks, port 1 28 blocks early:  all four fail at seeds 1 to 12       all pass
port 1 reset for 4, 7, 3 and 6
frames
201 blocks, port 2 and then port 3   both fail                            both pass
early: that port reset for 3 frames
``oh_spacing`` 401 to 101 at a       passes (aligned at most a frame      passes
skew of 2 blocks; 81 blocks, the     late, within the test's two frames)
earliest port reset; 141 blocks, a
change of the PHY map
===================================  ===================================  ===============================

The first version of the part tested ports 0 and 1 only. Mutant 105 of the mutants check, the compare of
``mark_behind`` stuck at 1, which always counts one PHY as behind, survived ``make signoff``, whose
testbench had no head_release part yet, and a ``make bench`` with the first version. Copies of the reader that force ``mark_behind`` of port 0, 1, 2 or 3 each fail
a step only since the two groups with ports 2 and 3 early were added.

The full-macro step of ``+test=lock`` aligned the group with port 3 380 blocks ahead at 261 blocks, 1.46
spacings, which no longer aligns, and the run hit its watchdog. The group now aligns with port 3 120
blocks ahead and the lead is raised to 380 while aligned. With the raised lead alone the reader stopped a
row short, with the fill at 118 against the high mark of 116, and port 3 overflowed, so the framer now
waits only 40 cycles after the first port stops. The step passes on both RTLs at seeds 1 to 3 with the
overwrite seen by the probe. ``make short-skew-bad`` passed its bad input on the new RTL, a reader that
takes any mark as the head, because the head release gives the older head up; the bad copy now also keeps
a waiting head (data error at 81 blocks, as before).

Every run below is on release 3.2's RTL in the working checkout, before ``make signoff`` ran the same
targets again from a clean clone (section Sign-off).

=====================================================  ================================================
run                                                    result
=====================================================  ================================================
``make restart-skew`` (restart-3.2)                    309 of 309 cases, 346 s on 4 jobs
``make realign-window`` (window-3.2)                   946 cases, 731 kept; the 215 lost cases exactly
                                                       those listed under ``realign_window``, the same
                                                       as window-3.1; 947 s on 4 jobs
``make short-skew`` (short-skew-3.2)                   32 of 32
``make short-skew-bad``                                fails on the bad reader (data error at 81
                                                       blocks) and on a missing log
``make short-skew-limits`` (limits-3.2)                below; release 3.1's RTL in the same runs beside
=====================================================  ================================================

``make short-skew-limits`` measures skews at and beyond one spacing (table written by the target, seed 1,
one port late, power-up and a receive reset of the fully equipped port)::

    run          release 3.2                      release 3.1
    S201_148     aligned, data ok                 aligned, data ok
    S201_184     aligned, data ok                 aligned, data ok
    S201_192     aligned, data ok                 aligned, data ok
    S201_196     aligned, data ok                 aligned, data ok
    S201_200     not aligned, events 00000010     aligned, data ok
    S201_212     not aligned, events 00000010     aligned, data ok
    S101_72      aligned, data ok                 aligned, data ok
    S101_108     not aligned, events 00000010     aligned, data ok
    S81_160      not aligned, events 00000010     not aligned, events 00000010
    S81_316      aligned, data error              aligned, data error
    S81_320      aligned, data error              aligned, data error
    S101_400     aligned, data error              aligned, data error

Events 00000010 is ``mark_mismatch`` alone. The data errors at 316, 320 and 400 core periods are marks
four frames apart paired, on both RTLs.

One reviewer read the change against the specification and probed it by simulation on both RTLs. Its six
findings are in the design review (review of the release 3.2 change): the lock run's full-macro step, the
short-skew bad input, the missing test, ``skew_alarm`` no longer reachable below 429 blocks, the timing of
the new compare, and stale text. Its probe of receive resets of the earliest PHY at 81 to 421 blocks
(252 runs) left 30 unaligned on release 3.1 and aligned all within 0.63 spacings on release 3.2.

Flow and layout
---------------

The flow is release 3.1's. Run route-3.2 is the routed layout of ``make flow`` from the RTL of 138d9cb,
equal byte for byte to the final DEF of the clean clone in which ``make signoff`` ran. The flow's own
report on extracted wires (``make flow-route-report``)::

    clk_core  slow  max  worst     23.3 ps  total        0.0 ps  failing      0
    clk_core  fast  min  worst     14.0 ps  total        0.0 ps  failing      0
    cells 110025, cell area 16728.4 um2, hold buffers 513.0 um2, taps 232.3 um2, macros 5617.9 um2, core 32237.6 um2
    hold buffer area share of cell area (%)      3.07  <=   6.0  PASS
    SLVT share of cells (%)                      3.23  <=  25.0  PASS

Synthesis gave 92,686 cells with an estimated worst slack of -56.1 ps at SS (release 3.1: 92,245 and
-12.4 ps); the layout meets setup with about the margin of release 3.1. The router left no violation, and
``make footprint-check`` found the 20 macros at the place and orientation of release 1.0's DEF and the
grid from M5 to M9 unchanged. A first sign-off run with ``--only slack,electrical`` on route-3.2 gave the
same setup and hold figures as signoff-3.2.

.. image:: img/bellis_gmp_route32.png
   :width: 300
   :alt: routed layout of route-3.2

Sign-off
--------

A first ``make signoff`` in a clean clone of efaf63e was stopped when its bench failed on the lock run
above, and a second sign-off run there, which a dry run of make had started, was stopped at once. ``make signoff SIGNOFF_RUN_ARGS=--record`` then ran in the same clone brought to 4b99d1b (the lock
step, the directed-run targets and documents), with its synthesis, layout and sign-off folders removed
and release 1.0's layout kept from the first run's ``make base``. It built the layout and ran the full
sign-off (run signoff-3.2), 50 minutes for the sign-off command::

    PASS  bench        20 of 20 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  frozen       4 of 4 items passed, 494 s
    PASS  slack        45 of 45 items passed, 496 s
    PASS  lvs          7 of 7 items passed, 667 s
    PASS  routing      6 of 6 items passed, 1342 s
    PASS  power        8 of 8 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  gatesim      24 of 24 items passed, 1688 s
    PASS  ir           2 of 2 items passed, 1732 s
    PASS  rtl          7 of 7 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 1913 s
    PASS  sdc          25 of 25 items passed, 2995 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines left out are passes of lock, placement, size, grid, structure, design, macros, coverage,
crossings, parasitics, electrical, corners, exceptions, clocks and constrained, and the N/A of antenna,
rebuilt, levels and faults. The frozen check found the ports, pins, pin order and outline of release
1.0's layout unchanged (12,670 cells added, 5,638 removed, 57,402 resized and 97,256 moved, reported
without judging). Equivalence compared the 21,597 registers of the RTL. The mutants check left survivors
21 and 105 on that clone's testbench (section Tests of the change).

==============================================  ===========================  ===========================
figure                                          release 3.1                  release 3.2
                                                (signoff-3.1, route-3.1)     (signoff-3.2, route-3.2)
==============================================  ===========================  ===========================
setup slack, functional, SS / TT / FF           +32.9 / +116.3 / +139.9 ps   +32.5 / +113.2 / +136.2 ps
setup slack, shift, SS / TT / FF                +1,528.9 / +1,951.5 /        +1,793.6 / +2,121.1 /
                                                +2,178.7 ps                  +2,303.9 ps
hold slack, functional, SS / TT / FF            +31.5 / +21.0 / +12.0 ps     +31.4 / +19.3 / +9.6 ps
hold slack, shift, SS / TT / FF                 +14.5 / +18.2 / +10.6 ps     +26.3 / +19.3 / +9.6 ps
configuration inputs, setup at SS with the      96.6 ps                      90.8 ps
port driver (views)
cells synthesized / in the layout               92,245 / 109,793             92,686 / 110,025
registers                                       21,597                       21,597
cell area                                       16,763.0 um2                 16,728.4 um2
hold buffers, share of cell area                2.93%                        3.07%
SLVT share of cells                             2.88%                        3.23%
largest clock latency (insertion delay)         342.7 ps (clk_test, SS)      325.3 ps (clk_test, SS)
register skew, sign-off (every register, the    76.2 ps                      88.1 ps
35 early registers included)
register skew per domain outside offsets        14.1 ps (clk_core SS, clk_rx2  25.0 ps (clk_rx2, SS)
                                                FF)
port register skew, sign-off                    13.9 ps                      20.2 ps
macro clock offsets at SS                       -85.8 to -58.3 ps            -83.0 to -53.9 ps
static IR drop, worst rail (estimate)           1.95% (13.7 mV)              2.00% (14.0 mV)
power, workload at TT (estimate)                199.5 mW                     203.1 mW
power split: macros / clock tree / registers    156.7 / 12.2 / 22.7 / 7.8    156.8 / 15.8 / 22.6 / 7.9
/ combinational                                 mW (leakage 2.8 mW)          mW (leakage 2.8 mW)
wire length                                     902,125 um                   892,513 um
coverage, lines / branches                      99.89% / 98.26%              99.89% / 98.26%
DRC, router, opens and shorts                   0, 0, 0 and 0                0, 0, 0 and 0
==============================================  ===========================  ===========================

Setup at SS is within 0.4 ps of release 3.1's. The worst path runs again from the reader's read row
register (``u_deskew_reader.read_row[31]``) to PHY 1's tag store read group (``read_tag_group[14]``), flop
to flop, and not through the new compare. Hold at FF lost 2.4 ps functional and 1.0 ps shift and keeps 1.6
ps above the goal; the worst functional path is ``u_config_unit.in_data[2]`` to ``data_word[2]``, flop to
flop. The clock tree's power rose from 12.2 to 15.8 mW at an equal register count, which the flow's tree
and its repair give; it was not traced further.

The project's own scripts in the same ``make signoff`` all passed on the routed layout::

    clock check: PASS
    area check: PASS
    floorplan and scan checks pass
    PASS: 16 of 16 scan chains shift
    PASS: every control output known from 8 core cycles into the reset to 400 cycles after it
    reset_runs: 286 cases, 286 passed, 0 failed
    calendar_switch: 156 cases, 39 passed, 117 failed
    calendar_switch: the failing cases are exactly those listed
    skew table: PASS
    macros 20, special nets 2 with 95970 wiring lines, differences 0
    footprint check: PASS
    elastic_underflow: 6 cases, 6 passed, 0 failed
    restart_skew: 309 cases, 309 passed, 0 failed
    core_reset_step: 64 cases, 64 passed, 0 failed
    reset_together: 325 cases, 325 passed, 0 failed
    realign_window: 946 cases, 731 passed, 215 failed
    realign_window: the failing cases are exactly those listed
    full macro: ports held 26 receive cycles, overwrite seen by the probe 1, deskew overflow 0000
    short-skew: every run aligned and delivered its data
    SBY [build/mutant_proof/prove] DONE (PASS, rc=0)

``make signoff`` took 86 minutes with the layout stages, and the release run and ``make views`` ran
beside its last 20 minutes. Its calendar switch sweep (calendar-3.2) failed exactly the 117 listed
cases of calendar-3.1, and its restart, realignment window and short-spacing runs repeat the figures of
the runs in the section above case for case.

Views
-----

``make views`` built the views from route-3.2 in the working checkout and read them back, every check
passing (run views-3.2, about 10 minutes beside the release run; integration notes, section Hand-off
views). The worst setup at SS from the views is 23.20 ps against the layout's 23.30 ps, and hold at FF
13.89 ps against 14.00 ps. The configuration inputs keep 90.8 ps of setup at SS and 35.6 ps of hold at FF
with the budget's port driver. Each corner was written in a session of its own from constraints without
the port driver.

Release run
-----------

``signoff run signoff/bellis_gmp.toml --release`` in a clean clone of fbba797 (which adds to 4b99d1b the
head_release part with the groups for ports 2 and 3, the figures of signoff-3.2 in runs/signoff.csv, the
reasons of the pending rows and documents), on the same layout with the release bars and those figures
as the record (run release-3.2), with the last 20 minutes of ``make signoff`` and ``make views`` beside
it, 55 minutes::

    PASS  bench        20 of 20 items passed, 698 s
    PASS  coverage     3 of 3 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 1617 s
    PASS  gatesim      24 of 24 items passed, 2271 s
    PASS  mutants      2 of 2 items passed, 2439 s
    PASS  sdc          25 of 25 items passed, 3288 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed as in signoff-3.2. Mutants read 29 of 30 and 20 of 20 there, with survivor 21
alone, which ``make mutant-proof`` proves changes no output; mutant 105 is caught. Setup at SS (+32.5 ps)
and hold at FF (+9.6 ps) equal signoff-3.2's. The bench's note gave its runs 46 s in all, above the 40 s
after which the sign-off command warns that gatesim and mutants slow down.

CI run
------

``bash .ci/run`` on a clean clone of 54cd1d5 with an empty HOME, alone on the machine, took 52 minutes
(``ci: 51 min`` for ``make ci``) and printed ``10 passed, 0 failed``: bench with coverage and mutants
(mutants 29 of 30 and 20 of 20, survivor 21; the bench's runs took 58 s in all), synthesis, the layout to
GDS, release 1.0's base, the early checks on the placed layout, frozen, placement, macros, grid, routing,
antenna and slack on the routed layout, the floorplan and scan check, the footprint check, the bump
sources and equivalence of the routed netlist with the RTL. Its final DEF is equal byte for byte to
route-3.2's. The run is 16 minutes longer than release 3.1's, most of it in the bench step (16 minutes,
with the longer marks run and its mutants).

Not run or not judged
---------------------

* No chip-level timing with the views of release 3.2 was run.
* The head_release part allows two overhead frames for alignment, so it does not catch a reader that
  aligns one frame late; the change of ``oh_spacing``, the reset at 81 blocks and the map change pass on
  release 3.1's RTL for that reason. The reported delay of about 70 frames with ``skew_alarm`` after a
  change of ``oh_spacing`` from 401 to 101 blocks was not reproduced.
* ``make short-skew`` resets only the fully equipped PHY, not the earliest. The earliest-PHY resets are
  tested at 81, 101 and 201 blocks only, and the review's 252-run probe at 81 to 421 blocks is not part
  of the project.
* Below 429 blocks ``skew_alarm`` is no longer raised for a skew beyond the range, and a skew of about one
  spacing or more does not align (specification, section Known limits).
* ``LANES`` = 2 and marker gaps at short spacings were probed by the review only, not by a project run.
* Power and IR drop rest on the macro's typical-only view and the 1.8 mW per macro of the specification.
