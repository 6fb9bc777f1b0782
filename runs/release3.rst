Release 3.0
===========

Release 3.0 is the third implementation of the block from the released floorplan, after releases 1.0
and 2.0. The outline, pins, pin order, macro places and orientation and the power grid are those of
release 1.0. Synthesis, placement, clock trees, scan chains and routing are new, from RTL whose deskew
reader searches a whole row of the mark store a cycle after a restart, for the two findings of the review
of the restart fix that release 2.1 could not carry in metal (design review, review of the restart fix,
findings 1 and 2). The layout also holds spare flops of every clock domain for later metal changes.

The search
----------

Releases 2.0 and 2.1 skipped each PHY's backlog after a restart of the search, releasing a row of every
macro a cycle without reading its marks, and then read one entry a cycle. The skip passed the marks that
were already written, so a restart after the earliest PHY's mark lost that frame at any skew, and a
search that reads one entry a cycle never gains on a fully equipped writer, so the latest PHY's mark was
found up to seven entries late.

The new search reads the three flag bits of all four macros of one row in a cycle (the store's read
multiplexer returns 12 bits of a row instead of 3 bits of an entry, at about the same size), takes the
written entries of that row from its probe on and stops at the first mark. It gains three entries a cycle
on a fully equipped writer and passes no written mark. A mark found in the backlog is timed from its
arrival: the later of four entries for each row that macro 3 holds beyond the row after the mark's, and
the cycles since the PHY's newest mark arrived. The second figure comes from a mark toggle that the
write side flips a receive cycle before the mark's row pointer steps, so that the core sees it three to
five cycles ahead of the row. A mark whose row is already older than the wait is discarded without
restarting the other PHYs (specification, section Deskew reader). The backlog skip and its registers are
gone. The mapper now prepares a Cm value only in a frame that began aligned, because the faster search can
realign inside one ODU frame (finding 6 below).

The structure was judged on the reader's timing. Its read row to the deskew buffers was the worst path of
release 2.1 (+29.8 ps at SS). Each attempt was synthesized, and the first and the last were placed and
routed with the whole design:

.. list-table:: Attempts at the search (synthesis estimate at SS with ideal clocks; layout from the flow's
   own reports on placement wires and extracted routed wires)
   :header-rows: 1
   :widths: 30 20 25 25

   * - attempt
     - synthesis
     - placed setup at SS
     - routed setup at SS, hold at FF
   * - 1: age from the sum of all four macros' distances, toggle beside the pointer (db649e8)
     - worst core path 541.7 ps (the window's stale flag), 92,813 cells
     - +15.8 ps, 101,702 cells, 67.5%
     - +26.8 ps, +14.1 ps; 109,060 cells
   * - 2: the same sum of distances less one, without the offset of four
     - 543.8 ps (the window's age), 92,813 cells
     - not placed
     - not routed
   * - 3: age from macro 3 alone, toggle a receive cycle ahead of the pointer, the mapper's start rule
       (5b2c33f)
     - 534.4 ps (the probe's next state), 91,371 cells
     - +16.0 ps, 100,490 cells, 67.1%
     - +37.3 ps, +14.1 ps; 108,166 cells

The synthesis column is the worst core path of the synthesized netlist in OpenSTA at SS with ideal clocks
and no wires, against 528.0 ps (the mapper's ``corrected``) for release 2.1's netlist.
Attempt 1's four-way sum of 8-bit distances made the window's age the block's longest path in synthesis.
Since writes go to the macros in order, macro 3 alone gives the rows after the mark's to within one row,
which attempt 3 takes, and it removed the sum from the path.

Tests of the change
-------------------

Every run below is on the RTL of 5b2c33f with the testbench of c5dd3f8.

=====================================================  ================================================
run                                                    result
=====================================================  ================================================
sign-off bench, coverage, mutants                      20 of 20; coverage passed (3 of 3); mutants 28 of
                                                       30 and 19 of 20 (survivors 21, 27 and 109, below)
``make restart-skew`` (restart-3.0)                    309 of 309 cases, 625 to 759 s on 4 jobs; the
                                                       ``restart_skew`` row is gone
``make restart-skew-bad``                              three bad inputs each failed with its own reason
                                                       (a group that never aligned, no restart, the
                                                       mapper's earlier start rule), and both wrong
                                                       rows failed
``make reset-runs``                                    286 of 286
``make calendar-switch`` (calendar-3.0)                39 of 156, the failing cases exactly as listed
                                                       (row re-measured)
``make marker-gaps``                                   6 of 6
``make core-reset-phase``                              64 of 64
``make mutant-proof``                                  proved
``tb/skew_sweep.sh`` (sweep-3.0)                       896 runs, no overflow up to 456; aligned at once
                                                       up to 429, after ``skew_alarm`` in 4 of 8 runs
                                                       from 430 to 433, never from 434
``make equivalence-bad``                               route-3.0's netlist with ``odu_valid``'s buffer
                                                       made an inverter: NOT-EQUIVALENT, exit 1, 3.8 min
                                                       (release 2.1's ECO netlist: the same in 2 min)
=====================================================  ================================================

The restart run now starts every case from a group aligned at a lower skew and raises the skew while
aligned, so that each case restarts a search from an aligned group. In release 2.1 the two ``late20``
cases at 428 blocks and phase 1 began above 428 core periods (429.5 at the ports), never aligned, and
their receive reset restarted nothing. A case now fails when the group was not aligned at the restart,
when no search restarted, when the commit after a realignment is not Cm = 0, and when a frame committed
after it underflows. The ``phase`` group runs the map change 0 to 40 core periods after the earliest
mark, at 300, 400 and 426 to 428 blocks and three clock phases. Three groups are new: ``ahead`` (one row
before the earliest mark), ``lategap`` (in the latest PHY's marker gap just before its mark) and
``twice`` (two map changes within a frame).

The first ``lategap`` runs found a fault outside the search. A realignment that the group recovered
within one ODU frame, before the mapper's run at position 384, let that run prepare ``Cm_ff`` from a fill
that the realignment had just emptied: the next commit sent 475 instead of 0, and the frame after it
underflowed the elastic buffer for one cycle (``lategap/ph2:428`` and ``ph3:428``). Earlier releases never
recovered within a frame, so the mapper's start rule had not been reached this way. The mapper now
prepares a value only in a frame that began aligned (specification, section GMP mapper).

The calendar-switch sweep passes 39 of 156 cases against 37 in release 2.1. Its cases draw their phase,
gap and ppm at random, and the draws follow the block's timing from its start, which release 3.0 changed:
the same testbench on release 2.1's RTL repeats the listed cases exactly, while on release 3.0 up 25 and
up 33 miss the Cm band in one frame of 64 and down 6 and up 19, 28 and 42 pass. The row is re-measured,
and the derived size limit (6 slots up and 3 down at the highest rate) is unchanged.

The mutants check drew a different set on the new RTL. Survivor 21 is the known one, which ``make
mutant-proof`` proves changes no output. Survivors 27 (``request_q`` of PHY 0's receive unit stuck at 1
in the detect branch) and 109 (the row compare of one tag row stuck at 1) are new. For 27 the switch test now
loads the other calendar with E stepped away from the side of the target that the fill is on, so a CR
taken from a word with ``pcs_valid`` low moves Cm out of its window whatever fill the start left. The
mutant, rebuilt in a copy of the RTL, failed the new step (two frames with Cm outside its window), and
the release run below caught it (29 of 30). For 109 no bench step was written. It overwrites the macro-3 tag of row 90 in PHY
3's buffer only in a write in which macro 3 writes row 89, and that entry is still unread only when macro
3 holds all 128 rows. A model check of the buffer with the mutant's register beside it failed on its bad
input in 23 s, but the proof itself was still undecided after 900 s in two runs, so it was not added to
the project. 109 stays a survivor, and finding 7 of the design review keeps it open.

Design review
-------------

One reviewer read the requirements, the specification and the change to the reader, the buffer and the
top, and worked cases cycle by cycle. Its five findings, and a sixth from the ``lategap`` runs, are in the
design review (review of the row search): a race between the mark toggle and the row pointer (high,
fixed), an age that could exceed the time after a write batch that spills into the next row (medium,
fixed), a late search after a realignment just before the latest mark (medium, stated as a known limit),
the specification's stale text (fixed), a dead branch and two register names (fixed), and the mapper's
start after a fast realignment (medium, fixed).

Spare flops
-----------

The flow places 64 spare flops on the core clock and 8 on each receive clock right after global
placement, beside the 900 spare gates, and joins their clock pins to the domain's clock before the tree
is built (``flow/spare_flops.tcl``; integration notes, section Spare cells, with the derivation of their
number). They are DFFHQNx1 with D on a tie cell of their own and QN open, off the scan chains, and
dont_touch from the tree stage on. The skew report counts them with their domains' registers, and every
spare flop's arrival lies inside its domain's spread.

The core registers and the receive registers do not share the gate clusters evenly (only 35 of the 90
clusters have a core majority among their nearest registers), so each domain's registers are split into
as many parts as it has spare flops and each flop stands on a dense register near the middle of its part.
In the layout of release 3.0 the repair after the tree placed most of them again for wire length: 83 of
the 96 moved more than 1 um from where placement put them, by 3.5 um at the median and 62.5 um at most
(``spare_flop_rx2_4``), towards their clock leaf buffers. Every one stays on its own domain's tree and
among that domain's registers, and ``doc/spare_places.csv`` gives the places of the final layout. A
trial run that fixed each flop and its tie cell in place after legalization kept all of them still; it
is not part of release 3.0, since it changes the layout.

Flow and layout
---------------

The flow is release 2.0's with the spare flops added (``flow/spare_flops.tcl``, sourced after the spare
gates in ``flow/post_global_place.tcl``). Run route-3.0 is the routed layout of ``make flow`` at 5b2c33f
with the spare flops of 52ebefd; ``make flow`` takes about 8 minutes on 8 threads. Its final DEF is equal
byte for byte to the one that ``make signoff`` built from a clean checkout of c8bfb92. The flow's own
report on extracted wires (``make flow-route-report``)::

    clk_core  slow  max  worst     37.3 ps  total        0.0 ps  failing      0
    clk_core  fast  min  worst     14.1 ps  total        0.0 ps  failing      0
    cells 108166, cell area 16524.7 um2, hold buffers 451.2 um2, taps 232.3 um2, macros 5617.9 um2, core 32237.6 um2
    hold buffer area share of cell area (%)      2.73  <=   6.0  PASS
    SLVT share of cells (%)                      4.14  <=  25.0  PASS

The router left no violation, and ``make footprint-check`` found all 20 macros at the place and
orientation of release 1.0's DEF and every strap and via of the grid from M5 to M9 unchanged.

.. image:: img/bellis_gmp_route30.png
   :width: 300
   :alt: routed layout of route-3.0

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of c8bfb92, with a layout check and a
mutants run of the same design beside it for part of its sign-off run and the CI run beside its last 16
minutes of own scripts, built the layout, rebuilt release 1.0's layout from its commit
as the start of the frozen check, and ran the full sign-off (run signoff-3.0)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  bench        20 of 20 items passed, 142 s
    PASS  macros       7 of 7 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  crossings    12 of 12 items passed, 277 s
    PASS  frozen       4 of 4 items passed, 357 s
    PASS  parasitics   3 of 3 items passed, 499 s
    PASS  electrical   13 of 13 items passed, 501 s
    PASS  slack        45 of 45 items passed, 516 s
    PASS  corners      11 of 11 items passed, 522 s
    PASS  lvs          7 of 7 items passed, 576 s
    PASS  rtl          7 of 7 items passed, 1489 s
    PASS  routing      6 of 6 items passed, 1495 s
    PASS  power        8 of 8 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 1539 s
    PASS  gatesim      24 of 24 items passed, 1627 s
    PASS  ir           2 of 2 items passed, 1718 s
    PASS  mutants      2 of 2 items passed, 1778 s
    PASS  exceptions   3 of 3 items passed, 3298 s
    PASS  constrained  19 of 19 items passed, 3298 s
    PASS  clocks       22 of 22 items passed, 3298 s
    PASS  sdc          25 of 25 items passed, 3299 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier ``make signoff`` from a clean checkout of 52ebefd, before the mark toggle was listed as a
crossing, failed the crossings check with the toggle as an unlisted synchronizer and was stopped. The
frozen check found the ports, pins, pin order and outline of release 1.0's layout unchanged; it counts
9,551 cells added, 4,378 removed, 57,003 resized and 98,454 moved, which it reports without judging. The
goals held: the outline, the throughput, hold at FF of 10.7 ps in both modes against 8 ps and setup at SS
of 47.3 ps against 15 ps. Equivalence compared the 21,440 registers of the RTL; the spare flops drive
nothing and are not compared.

Its main figures, in runs/signoff.csv, beside those of release 2.1:

==============================================  ===========================  ===========================
figure                                          release 2.1                  release 3.0
                                                (signoff-2.1, eco-2.1)       (signoff-3.0, route-3.0)
==============================================  ===========================  ===========================
setup slack, functional, SS / TT / FF           +29.8 / +114.6 / +135.7 ps   +47.3 / +126.0 / +150.2 ps
setup slack, shift, SS / TT / FF                +1,492.2 / ... / +2,138.4    +1,655.3 / +2,054.2 /
                                                ps                           +2,259.3 ps
hold slack, functional, SS / TT / FF            +32.3 / +20.9 / +11.6 ps     +28.9 / +20.9 / +10.7 ps
hold slack, shift, SS / TT / FF                 +29.9 / +20.9 / +11.6 ps     +23.6 / +20.9 / +10.7 ps
configuration inputs, setup at SS with the      101.4 ps                     68.7 ps
port driver (views)
cells synthesized / in the layout               91,231 / 107,224             91,371 / 108,166
cell area                                       16,348.9 um2                 16,524.7 um2
spare cells                                     900 gates (28 in use)        900 gates, 96 flops (none in
                                                                             use)
hold buffers, share of cell area                2.79%                        2.73%
SLVT share of cells                             4.33%                        4.14%
largest clock latency (insertion delay)         317.3 ps (clk_test, SS)      345.8 ps (clk_test, SS)
register skew, sign-off (every register, the    91.7 ps                      73.6 ps
35 early registers included)
register skew per domain outside offsets, SS    25.4 ps (clk_rx1)            18.5 ps (clk_rx1); 19.3 ps
                                                                             at FF
port register skew, sign-off                    22.1 ps                      18.5 ps
macro clock offsets at SS                       -86.7 to -54.6 ps            -85.8 to -46.5 ps
north input registers' offset at SS             -76.2 to -74.3 ps            -62.0 to -59.6 ps
static IR drop, worst rail                      1.96% (VSS), 1.85% (VDD)     1.97% (13.8 mV)
power, workload at TT                           197.8 mW                     197.9 mW
power split: macros / clock tree / registers    156.8 mW of macros           156.7 / 10.9 / 22.4 / 7.8 mW
/ combinational                                                              (leakage 2.8 mW)
wire length                                     910,926 um                   919,670 um
coverage, lines / branches                      99.77% / 98.03%              99.77% / 98.06%
mutants, all / control                          29 of 30 / 20 of 20          28 of 30 / 19 of 20; 29 of 30 in
                                                                             release-3.0 (testbench of 7f57553)
DRC, router, opens and shorts                   0, 0, 0 and 0                0, 0, 0 and 0
==============================================  ===========================  ===========================

Release 2.1's figures are release 2.0's, which its ECO kept within 0.5 ps and 0.01 mW, and its shift
setup at TT was not recorded in its run record. The clock tree's power is that of the clock nets and
tree cells, the registers' that of the sequential cells. The power and IR figures rest on the macro's
typical-only view and the specification's 1.8 mW per macro. Setup at SS gained 17.5 ps: the read row path
of release 2.1 (+29.8 ps) is no longer the worst, and the worst path is now in the equipped list. The
configuration inputs keep 68.7 ps of setup with the driver, 33 ps less than in release 2.0 but far above
the 15 ps goal; their branch lies 62.0 to 59.6 ps ahead at SS against 76 ps in release 2.0.

The worst path of each check, mode and corner, with the clock arrival at the launching and the
capturing register (a capture time includes the period; an input starts at its budget after the mean
clock arrival):

.. list-table:: Worst paths (signoff-3.0)
   :header-rows: 1
   :widths: 12 10 8 70

   * - mode, corner
     - check
     - slack
     - path
   * - func, SS
     - setup
     - +47.3 ps
     - ``u_deskew_reader.gen_list[1].u_list.slot_bits[60]`` (clock at 276.7 ps) to
       ``u_deskew_reader.gen_list[1].u_list.length[6]/D``, capture clock at 873.5 ps
   * - func, SS
     - hold
     - +28.9 ps
     - ``gen_phy[3].u_deskew_buffer.gen_row[109].row_tags[5]`` (clock at 263.4 ps) to
       ``gen_row[104].row_tags[3]/SI`` (311.9 ps), a scan path
   * - func, FF
     - setup
     - +150.2 ps
     - ``cfg_out_ready`` (input, 350 ps budget) to ``u_config_unit.cfg_out_valid/D``, capture clock at
       743.3 ps on the early branch
   * - func, FF
     - hold
     - +10.7 ps
     - ``u_deskew_reader.read_enable[14]`` (clock at 151.5 ps) to PHY 3's deskew macro of bank 2, pin
       ``ren_in``, macro clock at 147.6 ps on its branch
   * - shift, SS
     - setup
     - +1,655.3 ps
     - ``rst_rx3_n`` (input, 2.0 ns budget) to ``gen_phy[3].u_rx_unit.write_entry[36]/D``, capture clock
       at 5,311.3 ps
   * - shift, SS
     - hold
     - +23.6 ps
     - ``cfg_in_data[29]`` (input, 0 ps minimum delay) to ``u_config_unit.in_data[29]/D``, capture clock at
       318.5 ps on the early branch
   * - shift, FF
     - setup
     - +2,259.3 ps
     - ``rst_rx0_n`` (input, 2.0 ns budget) to ``gen_phy[0].u_rx_unit.entry_s2[167]/D``, capture clock at
       5,205.1 ps
   * - shift, FF
     - hold
     - +10.7 ps
     - ``u_deskew_reader.read_enable[14]`` (clock at 206.2 ps) to the same macro pin, macro clock at
       211.1 ps

The worst hold at FF is a macro's read enable in both modes. PHY 3's read branch reaches its macros
3.9 ps before the launching register at FF, and the macro's 50 ps hold is met by the register's clock to
output and its wire with no hold buffer.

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
    restart_skew: the failing cases are exactly those listed
    core_reset_step: 64 cases, 64 passed, 0 failed
    SBY [build/mutant_proof/prove] DONE (PASS, rc=0)

The bump sources matched the floorplan. ``make signoff`` took 80 minutes from the clean checkout, the
sign-off command 55 of them. The reset runs count their cases as the transfers occur, and the settings
runs made 34, 32 and 36 transfers with this RTL, 286 cases against 290 on release 2.1; no listed case
exists for them, so the count is not judged.

Skew schedule
-------------

``make skew-report`` inside the same ``make signoff`` measured every branch again (skew schedule). Every
offset lies within +/-100 ps at SS and FF, 46.5 to 85.8 ps ahead at SS, the register skew of each domain
within 60 ps (19.3 ps at most, ``clk_rx1`` at FF) and the insertion delay within 380 ps (289.8 ps for
``clk_rx3`` at SS; sign-off's 345.8 ps is ``clk_test`` in shift mode). The spare flops count with their
domains, and each arrives inside its domain's spread. Three read branches (PHY 1, PHY 3, the elastic
buffer) lie short of the planned 70 ps at every pin and two write branches at some pins, the elastic
buffer's by the most (46.5 ps ahead); every slack around them is positive::

    clock     registers  nominal SS  nominal FF  skew SS  skew FF  insertion SS  insertion FF  result
    clk_core  8037       256.8       166.3       16.2     15.9     266.6         175.2         PASS
    clk_rx0   3366       215.9       138.8       14.7     10.5     221.1         143.8         PASS
    clk_rx1   3366       244.4       163.3       18.5     19.3     255.5         175.2         PASS
    clk_rx2   3366       258.2       170.0       13.4     14.2     264.0         176.2         PASS
    clk_rx3   3366       285.2       193.3       12.8     18.3     289.8         200.6         PASS

Views
-----

``make views`` built the views from route-3.0 and read them back, every check passing (run views-3.0;
integration notes, section Hand-off views). The configuration inputs keep 68.7 ps of setup at SS and
36.0 ps of hold at FF with the budget's port driver. The worst setup at SS from the views is 37.76 ps
against the layout's 37.30 ps, and hold at FF 13.81 ps against 14.10 ps. The views took 4 minutes.

Release run
-----------

``signoff run signoff/bellis_gmp.toml --release`` in the same checkout, moved on to 0f71748 (which adds
the testbench step for mutant 27, the figures of signoff-3.0 in runs/signoff.csv and documents), on the
same layout with the release bars and those figures as the record (run release-3.0), alone on the
machine, 46 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  bench        20 of 20 items passed, 106 s
    PASS  macros       7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  crossings    12 of 12 items passed, 223 s
    PASS  frozen       4 of 4 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 342 s
    PASS  electrical   13 of 13 items passed, 343 s
    PASS  slack        45 of 45 items passed, 350 s
    PASS  corners      11 of 11 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 450 s
    PASS  power        8 of 8 items passed, 931 s
    PASS  rtl          7 of 7 items passed, 984 s
    PASS  routing      6 of 6 items passed, 1065 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  exceptions   3 of 3 items passed, 2760 s
    PASS  clocks       22 of 22 items passed, 2761 s
    PASS  constrained  19 of 19 items passed, 2761 s
    PASS  sdc          25 of 25 items passed, 2762 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants read 29 of 30 and 19 of 20 there, with survivors 21 (proved by ``make mutant-proof``) and 109
(open, design review finding 7). Setup at SS (+47.3 ps) and hold at FF (+10.7 ps) equal signoff-3.0's.

CI run
------

``bash .ci/run`` on a clean clone of 4eaf55c with an empty HOME took 34 minutes (``ci: 33 min`` for ``make
ci``) and printed ``10 passed, 0 failed``: bench with coverage and mutants, synthesis, the layout to GDS,
release 1.0's base, the early checks on the placed layout, frozen, placement, macros, grid, routing,
antenna and slack on the routed layout, the floorplan and scan check, the footprint check, the bump
sources and equivalence of the routed netlist with the RTL. The commits after 4eaf55c change only
records, documents and runs/signoff.csv.

Not run or not judged
---------------------

* No chip-level timing with the views of release 3.0 was run, and the 4 to 6 ps by which the chip's flat
  timing read a block's hold worse than the block alone, which the 8 ps goal allows for, was not measured
  again.
* The race between the mark toggle and the row pointers (design review, review of the row search,
  finding 1) is fixed by the order of the two, which no RTL run can show, since the simulator's
  synchronizers resolve at once. Finding 2 has no directed case either.
* The late search after a realignment just before the latest mark (finding 3) is open and stated as a
  known limit; no run builds it.
* Mutant 109 survives with neither a bench step nor a decided proof (finding 7), and the reset corner of
  finding 8 was seen only in a model, not on the block.
* The spare flops moved with the repair after the tree (section Spare flops). The metal-only ECO stage has
  not run on release 3.0, since there is no patch, and mapping a change onto a spare flop is not built.
* The reset runs made 286 cases against 290 in release 2.1, as their random transfers fell; the count is
  not judged.
* Power and IR drop rest on the macro's typical-only view and the 1.8 mW per macro of the specification.

