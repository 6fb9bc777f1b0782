Release 3.1
===========

Release 3.1 mends three faults of release 3.0's RTL that simulation at the ports showed, and builds the
block again from the released floorplan: synthesis, placement, clock trees, scan chains and routing are
new, and the outline, pins, pin order, macro places and orientation and the power grid are those of
release 1.0. The change adds 157 registers, more than the 96 spare flops of release 3.0, so it was not
carried as a metal-only ECO.

Faults and mends
----------------

At overhead spacings where several frames lie inside the reader's wait, the deskew reader paired marks of
different frames or stopped aligning. A mark that a search read from a backlog was timed from a lower
bound of its age, the rows written after it or the cycles since the PHY's newest mark, which falls short
by whole frames when a PHY writes few rows a frame. At 201 blocks with one slot a port, a 30-frame receive
reset of one port left the others' searches a frame further behind at each timeout, and the group never
aligned again. At 201, 101 and 81 blocks, marks four frames apart, which carry the same frame index and C,
paired, and the data words interleaved blocks of two frames without an event. The reader now latches the
four macros' row counts at each mark toggle, which reaches it three to five cycles before the mark's row,
and takes only the newest mark of each PHY, releasing older ones with the entries before the head. The wait
is 429 cycles, or 40 cycles a round where that is shorter (spacings below 221 blocks), so that for any skew
shorter than the wait a mark four frames later arrives only after the wait has ended.

A realignment during the mapper's 58-cycle arithmetic from position 384, aligned again before the
arithmetic ended, committed the result of the run that began before it. ``sample_known`` was taken at the
start of the run and ``prep_valid`` was held at 0 only while the group was unaligned. The block then sent a
stale Cm (62 to 246 in the cases seen), released the reader a frame early and underflowed the elastic
buffer in the next frame. The run for the other calendar at position 288 had the same cause.
``sample_known`` is now held at 0 while the group is not aligned, so the commit after such a realignment
is 0.

The deskew overflow bits of ``phy_status`` returned the write side's flag, which clears when the next mark
is written, so a poll could miss an overflow. The config unit now holds each bit until a core reset.

Reading the change with the new tests showed that the zero words answered after a realignment never set
the underflow event, because the mapper does not read the empty buffer for them; the interface
specification and the specification said they did, and now state the block as built.

Tests of the change
-------------------

The sign-off bench may hold at most 12 runs, so each new test runs as the second part of the run whose
subject it shares, after a restart of the testbench to its power-on state: ``+test=marks`` with
short_spacing, ``+test=start`` with realign_commit and ``+test=config`` with overflow_held. Each is also
selectable alone.

=================================  ==================================  ==================================
test                               release 3.0's RTL (5f0e1dc)         release 3.1's RTL
=================================  ==================================  ==================================
short_spacing: five steps at 81,   every step fails at seeds 1 to 12:  every step passes at seeds 1 to
101 and 201 blocks (a 30-frame     no alignment after the reset,       12, aligned 20 to 120 core
receive reset, three missing       frames four apart paired in the     periods after every PHY was ready
overheads, a port ready four       other four                          and 400 blocks in order
frames early, 40 blocks of skew
at 81)
realign_commit: a ``phy_map``      all eight cases fail: Cm 62, 246,   all eight pass: Cm 0, then
change taken 5 to 8 cycles after   105, 203, 148, 178, 86 and 228      ``Cm_ff`` one frame later, no
the position-384 request, E 10 to  after the realignment, a release    release in the frame, no
40                                 in the frame, underflow             underflow
overflow_held: a 3,000-cycle       the bit read set and then clear     every bit stays set until the
framer stop at 1,001 blocks, E of  at cycles 806 to 1,360 without      core reset and reads 0 after it
20, 48 and 77 with one full port   a reset
``make short-skew``: 81 to 841     fails after the receive reset at    32 of 32 pass
blocks, skews near a quarter and   81, 101, 141 and 201 blocks at the
just under half the spacing        larger skew, passes from 241
=================================  ==================================  ==================================

Every run below is on release 3.1's RTL (bff1cf4; the released commit changes only a comment of the
reader), in the working checkout with the testbench of its day, before ``make signoff`` ran the same
targets again from a clean checkout (section Sign-off).

=====================================================  ================================================
run                                                    result
=====================================================  ================================================
sign-off bench, coverage, mutants (testbench of        20 of 20; coverage passed (lines 99.89%,
f890ee0)                                               branches 98.26%); mutants passed with survivors
                                                       21 (proved) and 106 (below)
the same with the late restart step (testbench of      mutants 29 of 30 and 20 of 20, survivor 21 only
bf4bf16)
``make restart-skew`` (restart-3.1)                    309 of 309 cases, 346 s on 3 jobs
``make realign-window`` (window-3.1)                   946 cases, 731 kept; the 215 lost cases exactly
                                                       those of window-3.0 listed under
                                                       ``realign_window``; 1,242 s on 3 jobs
``make reset-together``                                325 of 325
``make reset-runs``                                    286 of 286
``make calendar-switch`` (calendar-3.1)                39 of 156, the failing cases exactly as listed
                                                       (the same as calendar-3.0)
``make marker-gaps``, ``make core-reset-phase``,       6 of 6, 64 of 64, the full-macro step seen
``make full-macro``
``make short-skew`` (short-skew-3.1)                   32 of 32, 11 s on 4 jobs
``make short-skew-bad``                                fails on a reader that takes any mark (data
                                                       error at 81 blocks) and on a missing log
``tb/skew_sweep.sh`` (sweep-3.1)                       896 runs at 1,001 blocks, the same outcome as
                                                       sweep-3.0: aligned at once up to 429, after
                                                       ``skew_alarm`` in 4 of 8 runs from 430 to 433,
                                                       never from 434, no overflow up to 456; 40 min
=====================================================  ================================================

The mutants check drew survivor 106 on the new RTL: ``window_stale_q[0]`` stuck at 0 where a newest mark
is judged fresh, so that PHY 0 takes a mark that is already as old as the wait. The skew run now ends with
a late restart step. PHY 0 is the earliest PHY and fully equipped, the others lie 404 to 424 blocks
behind, and a change of the PHY map restarts the search 448 core periods after PHY 0's overhead reached
its port, so that PHY 0's newest mark is stale when the search finds it. The frame must be lost, the
group must align again at the next frame without ``skew_alarm``, and checked data must follow. The mutant,
rebuilt in a copy of the RTL, aligned on the lost frame and failed, and the design passed at seeds 1 to
5. Map writes from 430 to 467 core periods find the mark stale in this set-up; a later write passes on
both without reaching the rule, which nothing at the ports shows.

The sign-off bench allows 12 runs. A first merge that listed the three new tests as runs of their own
failed the design check (15 runs), and the new tests now run as second parts. A first version of the
testbench's restart took its re-phase time with a cast that Verilator could not build, which the bench
check reported before any run.

One reviewer read the requirements, the specification and the change to the three RTL files, worked
cases by reasoning and ran 56 short-spacing cases. Its six findings are in the design review (review of
the release 3.1 change): two known limits at spacings below 221 blocks, runs cited before they were
made, stale and contradictory text, the alarm muted by released older marks, and the wait standing still
during failed checks.

Flow and layout
---------------

The flow is release 3.0's. Run route-3.1 is the routed layout of ``make flow`` from the RTL of bff1cf4,
whose netlist equals that of the released commit, which changes only a comment of the reader. The flow's
own report on extracted wires (``make flow-route-report``)::

    clk_core  slow  max  worst     23.0 ps  total        0.0 ps  failing      0
    clk_core  fast  min  worst     14.0 ps  total        0.0 ps  failing      0
    cells 109793, cell area 16763.0 um2, hold buffers 490.9 um2, taps 232.3 um2, macros 5617.9 um2, core 32237.6 um2
    hold buffer area share of cell area (%)      2.93  <=   6.0  PASS
    SLVT share of cells (%)                      2.88  <=  25.0  PASS

``make flow`` took 6 minutes on 4 threads, and synthesis 92,245 cells with an estimated worst slack of
-12.4 ps at SS (release 3.0: 91,371 and -34.9 ps). The 157 new registers and their compare logic add
about 1,600 cells to the layout.

The router left no violation, and ``make footprint-check`` found the 20 macros at the place and
orientation of release 1.0's DEF and the grid from M5 to M9 unchanged.

.. image:: img/bellis_gmp_route31.png
   :width: 300
   :alt: routed layout of route-3.1

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of 730baba, with release 1.0's layout
copied in from a ``make base`` of the same machine (the same commit's product), the skew sweep and some
testbench runs beside it, built the layout and ran the full sign-off (run signoff-3.1), 60 minutes for
the sign-off command::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  macros       7 of 7 items passed, 204 s
    PASS  bench        20 of 20 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  crossings    12 of 12 items passed, 365 s
    PASS  frozen       4 of 4 items passed, 481 s
    PASS  parasitics   3 of 3 items passed, 596 s
    PASS  electrical   13 of 13 items passed, 599 s
    PASS  corners      11 of 11 items passed, 622 s
    PASS  slack        45 of 45 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 807 s
    PASS  power        8 of 8 items passed, 1925 s
    PASS  rtl          7 of 7 items passed, 2106 s
    PASS  drc          3 of 3 items passed, 2116 s
    PASS  ir           2 of 2 items passed, 2203 s
    PASS  routing      6 of 6 items passed, 2224 s
    PASS  gatesim      24 of 24 items passed, 2417 s
    PASS  mutants      2 of 2 items passed, 2551 s
    PASS  exceptions   3 of 3 items passed, 3572 s
    PASS  constrained  19 of 19 items passed, 3572 s
    PASS  clocks       22 of 22 items passed, 3573 s
    PASS  sdc          25 of 25 items passed, 3574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the ports, pins, pin order and outline of release 1.0's layout unchanged; it
counts 12,324 cells added, 5,524 removed, 57,155 resized and 97,367 moved, which it reports without
judging. The goals held: the outline, the throughput, hold at FF of 10.6 ps against 8 ps and setup at SS
of 32.9 ps against 15 ps. Equivalence compared the 21,597 registers of the RTL. The mutants check left
survivors 21 and 106 on that checkout's testbench (section Tests of the change). The final DEF is equal
byte for byte to that of route-3.1.

Its main figures, in runs/signoff.csv, beside those of release 3.0:

==============================================  ===========================  ===========================
figure                                          release 3.0                  release 3.1
                                                (signoff-3.0, route-3.0)     (signoff-3.1, route-3.1)
==============================================  ===========================  ===========================
setup slack, functional, SS / TT / FF           +47.3 / +126.0 / +150.2 ps   +32.9 / +116.3 / +139.9 ps
setup slack, shift, SS / TT / FF                +1,655.3 / +2,054.2 /        +1,528.9 / +1,951.5 /
                                                +2,259.3 ps                  +2,178.7 ps
hold slack, functional, SS / TT / FF            +28.9 / +20.9 / +10.7 ps     +31.5 / +21.0 / +12.0 ps
hold slack, shift, SS / TT / FF                 +23.6 / +20.9 / +10.7 ps     +14.5 / +18.2 / +10.6 ps
configuration inputs, setup at SS with the      68.7 ps                      96.6 ps
port driver (views)
cells synthesized / in the layout               91,371 / 108,166             92,245 / 109,793
registers                                       21,440                       21,597
cell area                                       16,524.7 um2                 16,763.0 um2
hold buffers, share of cell area                2.73%                        2.93%
SLVT share of cells                             4.14%                        2.88%
largest clock latency (insertion delay)         345.8 ps (clk_test, SS)      342.7 ps (clk_test, SS)
register skew, sign-off (every register, the    73.6 ps                      76.2 ps
35 early registers included)
register skew per domain outside offsets        19.3 ps (clk_rx1, FF)        14.1 ps (clk_core SS, clk_rx2
                                                                             FF)
port register skew, sign-off                    18.5 ps                      13.9 ps
macro clock offsets at SS                       -85.8 to -46.5 ps            -85.8 to -58.3 ps
static IR drop, worst rail (estimate)           1.97% (13.8 mV)              1.95% (13.7 mV)
power, workload at TT (estimate)                197.9 mW                     199.5 mW
power split: macros / clock tree / registers    156.7 / 10.9 / 22.4 / 7.8    156.7 / 12.2 / 22.7 / 7.8
/ combinational                                 mW (leakage 2.8 mW)          mW (leakage 2.8 mW)
wire length                                     919,670 um                   902,125 um
coverage, lines / branches                      99.77% / 98.06%              99.89% / 98.26%
DRC, router, opens and shorts                   0, 0, 0 and 0                0, 0, 0 and 0
==============================================  ===========================  ===========================

Setup at SS lost 14.4 ps against release 3.0 and keeps 17.9 ps above the goal. The worst path runs from
the reader's read row register (``u_deskew_reader.read_row[41]``) to PHY 1's tag store read group
(``read_tag_group[27]``), flop to flop, where release 3.0's ran in the equipped list. The worst hold at
FF is shift mode's +10.6 ps from PHY 3's read pointer in Gray to its synchronizer's first stage, and the
functional mode's +12.0 ps runs from a read row register to a deskew macro's pin, an estimate.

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
    full macro: ports held 36 receive cycles, overwrite seen by the probe 1, deskew overflow 0000
    short-skew: every run aligned and delivered its data
    SBY [build/mutant_proof/prove] DONE (PASS, rc=0)

``make signoff`` took 96 minutes from the clean checkout. Its restart, realignment window, calendar
switch and short-spacing runs repeat the figures of the runs in the section above case for case.

Views
-----

``make views`` built the views from the signed-off layout and read them back, every check passing (run
views-3.1, 6.5 minutes; integration notes, section Hand-off views). The worst setup at SS from the views
is 23.02 ps against the layout's 23.00 ps, and hold at FF 14.06 ps against 14.00 ps. The configuration
inputs keep 96.6 ps of setup at SS and 29.3 ps of hold at FF with the budget's port driver. Each corner
was written in a session of its own from constraints without the port driver.

Release run
-----------

``signoff run signoff/bellis_gmp.toml --release`` in a checkout of 7c83b00 (which adds the late restart
step for mutant 106, the figures of signoff-3.1 in runs/signoff.csv and documents), on the same layout
with the release bars and those figures as the record (run release-3.1), with the last 30 minutes of
``make signoff``'s own scripts and ``make views`` beside it, 50 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  macros       7 of 7 items passed, 257 s
    PASS  bench        20 of 20 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  crossings    12 of 12 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  frozen       4 of 4 items passed, 473 s
    PASS  parasitics   3 of 3 items passed, 555 s
    PASS  electrical   13 of 13 items passed, 556 s
    PASS  slack        45 of 45 items passed, 584 s
    PASS  corners      11 of 11 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 1701 s
    PASS  power        8 of 8 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 1904 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  gatesim      24 of 24 items passed, 1954 s
    PASS  routing      6 of 6 items passed, 1968 s
    PASS  mutants      2 of 2 items passed, 2088 s
    PASS  exceptions   3 of 3 items passed, 3012 s
    PASS  clocks       22 of 22 items passed, 3012 s
    PASS  constrained  19 of 19 items passed, 3012 s
    PASS  sdc          25 of 25 items passed, 3013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants read 29 of 30 and 20 of 20 there, with survivor 21 alone, which ``make mutant-proof`` proves
changes no output. Setup at SS (+32.9 ps) and hold at FF (+10.6 ps) equal signoff-3.1's.


CI run
------

``bash .ci/run`` on a clean clone of b4fc4bc with an empty HOME, alone on the machine, took 36 minutes
(``ci: 35 min`` for ``make ci``) and printed ``10 passed, 0 failed``: bench with coverage and mutants
(mutants 29 of 30 and 20 of 20, survivor 21), synthesis, the layout to GDS, release 1.0's base, the
early checks on the placed layout, frozen, placement, macros, grid, routing, antenna and slack on the
routed layout, the floorplan and scan check, the footprint check, the bump sources and equivalence of
the routed netlist with the RTL (EQUIVALENT, exit 0). The ECO trial is no longer a CI step (README).

Not run or not judged
---------------------

* No chip-level timing with the views of release 3.1 was run.
* signoff-3.1 ran before the late restart step and left survivor 106, which release-3.1 and CI catch.
  The step reaches the stale rule only for map writes from 430 to 467 core periods in its set-up, and
  nothing at the ports shows a write outside that range. Survivor 21 is the one that ``make
  mutant-proof`` proves changes no output.
* The short-spacing tests use two seeds a point, one calendar draw and the reset of one port, and the
  realign_commit test places the ``phy_map`` write through a configuration latency that it measured once
  and does not check (design review, sections on the release 3.1 change).
* ``LANES`` = 2, marker gaps at short spacings and a restart sweep with a backlog at short spacings were
  not simulated. The short-spacing runs use 0 ppm and equal phases for the ports in step.
* At spacings below 221 blocks a skew above two spacings can pair marks four frames apart, and a skew
  from one spacing up to the wait can fail to align again after a receive reset (specification, section
  Known limits). Only a skew of less than half the spacing is held there.
* Power and IR drop rest on the macro's typical-only view and the 1.8 mW per macro of the specification.
