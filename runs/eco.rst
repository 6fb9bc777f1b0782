Release 1.1: functional ECO
===========================

Release 1.1 carries two changes into the routed layout of release 1.0 as a functional ECO, so that the
chip keeps the block's outline, pins, grid, macros, clock trees and the place of every cell it had. The
changes stand as patches of eco/ on the RTL and testbench of release 1.0, which stay in rtl/ and tb/ as
they were:

* ``eco/1_reset_access.patch``: a receive unit that holds a single candidate keeps it when a new spacing
  arrives, so the first overhead after a receive reset counts towards lock (runs/reset_access.rst).
* ``eco/2_cr_request_test.patch``: a testbench step that offers CR on one PHY only in a word with
  ``pcsN_valid`` low, which kills the surviving mutant of the CR register's enable.

The deskew change of runs/tolerated_skew.rst is not among them. It changes the next state of 1,873
registers, removes 256 flops and adds 36, and its cones need about 6,500 new cells.

Stage
-----

``make eco`` (tools/eco.mk, described in tools/README.rst) rebuilds the layout of release 1.0 once from
commit 57e735e with that commit's own flow, in a folder of its own, applies the patches to a copy of the
sources and synthesizes the copy. The equivalence checker then compares the two synthesized netlists
register by register, and every compare point must be proved equal or shown to differ, so the list of
changed registers is complete. A structural comparison would not do, because synthesis rebuilt logic far
from the change: 11,376 of 47,820 endpoints have another structure, and 72 another function. The cones
of those 72 registers are copied from the new netlist into the routed database down to nets that the
layout already computes, the old cones' gates left without a load are removed, the spare cells are
laid, and the new cells are placed with every other cell locked. The nets whose pins changed are routed
again, and the post-route repair runs in both modes on extracted wires with the start cells locked and
a hold margin of 15 ps. The flow's final stage then writes the GDS, DEF and netlist.

The two netlists of release 1.0 and 1.1 synthesize to 90,970 and 91,544 cells, with the same 21,494
flops. The changed registers are ``blocks_to_oh`` (17 bits) and ``state[0]`` of each receive unit.
``state[1]`` was proved unchanged.

::

    endpoints: 47820 new, 47820 old, 11376 with another structure, 72 with another function
    cells of the new cones: 1213, nets: 1345
    [INFO FLW-0322] 900 spare cells in 90 clusters
    [INFO FLW-0308] patch: 2113 cells added, 511 removed, 1899 nets routed again
    patch  slow       max  worst    10.1 ps, 0 endpoints failing
    patch  shift_fast min  worst     5.8 ps, 0 endpoints failing
    [INFO RSZ-0032] Inserted 4497 hold buffers.
    after  slow       max  worst     0.3 ps, 0 endpoints failing
    after  fast       min  worst    15.0 ps, 0 endpoints failing
    after  shift_fast min  worst    10.3 ps, 0 endpoints failing
    router violations, patch: 0
    router violations, final: 0

What the ECO changed against the DEF of release 1.0 (``make eco-report``, fill and tap cells left out):

=====================================  ===================================================
figure                                 release 1.1
=====================================  ===================================================
cells added                            6,643: 1,213 in the cones, 900 spare, 4,530 repair
cells removed                          511, all of the old cones (listed in [frozen])
cells resized                          0
cells moved                            0
nets routed again                      5,721 (5,965 new, 515 removed)
router violations                      0
run time of ``make eco``               about 5 minutes on 4 threads
=====================================  ===================================================

Two runs of the stage on the same inputs wrote the same DEF, byte for byte, and the base rebuilt from
57e735e equals the layout that ``make signoff`` built for release 1.0.1. The cells that the patch
removes are the ``except`` list of the [frozen] table in signoff/bellis_gmp_eco.frozen.toml, written by
``make eco-report``, which fails when a run's list differs from the committed one.

.. image:: img/bellis_gmp_eco.png
   :width: 360
   :alt: the ECO's layout with the cones in red, the spare cells in blue and the repair's buffers in green

The picture (``make eco-picture``) shows the cones of the four receive units in red beside their deskew
macros on the west, the 90 spare clusters in blue, and the hold buffers of the repair in green, most of
them on the scan paths and the inputs of the west and north edges.

Hold margin
-----------

The chip's flat timing reads a block's hold 4 to 6 ps worse than the block alone, so release 1.1 holds
at least 8 ps at FF in both modes (two goals of its sign-off configuration). Release 1.0 signed off at
+3.8 ps in shift mode. With the repair's margin at 12 ps, the slack check of sign-off read +10.9 ps in
functional mode and +7.5 ps in shift mode at FF, the worst end being the first synchronizer stage of a
settings request (``gen_phy[2].u_settings_sync.u_request_sync.stage1``), a crossing that only shift
mode times, with both sides on ``clk_test``. The flow had reported no shift end under 10.4 ps, so sign-off
reads such ends up to 4.5 ps lower than the repair's own timing. A margin of 15 ps gave +13.4 and
+11.8 ps. About 35 ends of the configuration inputs (``cfg_in_data``, ``cfg_out_ready``) stay near
10.3 ps in the repair's timing whatever the margin, because their 350 ps input budget leaves no setup
for more delay. They set the setup slack at SS, +22.1 ps in release 1.0 and +4.8 ps in signoff-1.1.

Spare cells
-----------

900 spare cells stand in 90 clusters on a grid of 24 x 32 points over the core, outside the macros and 3
um clear of them, so that every region of 4 x 4 grid points holds 3 to 10 clusters. A cluster holds two
INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1 and one BUFx4f, all LVT, with a TIELOx1 that
holds every spare input low. The outputs are open. The spares and their tie nets are dont_touch, so the
repair neither sizes nor removes them. There are no spare flops: a flop off the clock trees would be an
unclocked register at sign-off, and a scan flop off the chains would fail the scan check.

Sign-off
--------

``make signoff`` from a clean checkout of 27c1d05 rebuilt the layout of release 1.0 from its commit and
ran the ECO (layout eco-1.1). Its DEF equals, byte for byte, the one of the runs above. The sign-off
command inside ``make signoff`` was killed by the kernel when the machine ran out of memory, after lvs
had passed, because a CI run with its own timing sessions ran beside it. The project's own scripts
finished and passed, and the command was run again on the same build, alone, with ``--record`` (run
signoff-1.1)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  bench        20 of 20 items passed, 157 s
    PASS  macros       7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  crossings    11 of 11 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  frozen       7 of 7 items passed, 416 s
    PASS  electrical   13 of 13 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 450 s
    PASS  corners      11 of 11 items passed, 458 s
    PASS  slack        45 of 45 items passed, 459 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  power        8 of 8 items passed, 1182 s
    PASS  routing      6 of 6 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  rtl          7 of 7 items passed, 1479 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  gatesim      24 of 24 items passed, 1519 s
    PASS  mutants      2 of 2 items passed, 1618 s
    PASS  exceptions   3 of 3 items passed, 2891 s
    PASS  constrained  19 of 19 items passed, 2891 s
    PASS  clocks       22 of 22 items passed, 2891 s
    PASS  sdc          25 of 25 items passed, 2892 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures, in runs/signoff.csv, beside those of release 1.0:

========================================  ========================  ========================
figure                                    release 1.0               release 1.1
                                          (signoff-release)         (signoff-1.1)
========================================  ========================  ========================
setup slack, functional, SS / TT / FF     +22.1 / +93.9 / +130.1    +4.8 / +91.3 / +130.1 ps
hold slack, functional, SS / TT / FF      +20.4 / +11.4 / +5.3      +34.6 / +22.7 / +13.4 ps
hold slack, shift, SS / TT / FF           +20.4 / +11.4 / +3.8      +34.6 / +22.7 / +11.8 ps
largest clock latency                     318.9 ps                  319.5 ps
register skew / port register skew        30.7 / 16.5 ps            30.3 / 16.0 ps
slew, worst at SS (limit 320 ps)          281 ps                    282 ps (a scan input)
static IR drop, VSS / VDD                 1.96% / 1.84%             1.96% / 1.84%
power, workload at TT                     197.4 mW (156.8 macros)   197.5 mW (156.7 macros)
coverage, lines / branches                99.76% / 98.01%           99.76% / 98.02%
mutants, all / control                    28 of 30 / 20 of 20       29 of 30 / 20 of 20
cells synthesized / placed                90,970 / 102,993          91,544 / 109,125
cell area                                 16,095.6 um2              16,519.8 um2
wire length                               869,335 um                886,145 um
DRC, router, opens and shorts             0, 0, 0 and 0             0, 0, 0 and 0
========================================  ========================  ========================

The frozen check found no change of ports, pins, pin order, outline, clock trees or placement beyond the
511 cells that the [frozen] table excepts, and no excepted name that matched nothing. It counts 6,643
cells added, 511 removed, none resized or moved, and 12,199 nets routed again, where ``make eco-report``
counts 5,721: the sign-off command also counts a net whose wires the router moved without a change of
its pins. The goals of the configuration held: the outline, the throughput and hold at FF of 13.4 ps in
functional mode and 11.8 ps in shift mode against 8 ps. Mutant 27 of release 1.0, the CR register's
enable, is killed by the new test step, and mutant 22 survives (design review, later finding 24).

The worst path of each check, mode and corner, with the clock arrival at the launching and the
capturing register (a capture time includes the period; an input starts at its budget after the mean
clock arrival):

.. list-table:: Worst paths (signoff-1.1)
   :header-rows: 1
   :widths: 12 10 8 70

   * - mode, corner
     - check
     - slack
     - path
   * - func, SS
     - setup
     - +4.8 ps
     - ``cfg_in_data[31]`` (input, 350 ps budget) to ``u_config_unit.in_data[31]/D``, capture clock at
       872.3 ps
   * - func, SS
     - hold
     - +34.6 ps
     - ``gen_phy[1].u_deskew_buffer.gen_row[1].row_tags[8]`` (clock at 210.7 ps) to
       ``gen_row[9].row_tags[6]/SI`` (255.9 ps), a scan path
   * - func, FF
     - setup
     - +130.1 ps
     - ``cfg_out_ready`` (input, 350 ps budget) to ``u_config_unit.cfg_out_data[16]/D``, capture clock
       at 791.1 ps
   * - func, FF
     - hold
     - +13.4 ps
     - ``gen_phy[2].u_deskew_buffer.bank_data[152]`` (clock at 157.0 ps) to ``bank_data[160]/SI``
       (182.6 ps), a scan path
   * - shift, SS
     - setup
     - +1,813.4 ps
     - ``rst_rx3_n`` (input, 2.0 ns budget) to ``gen_phy[3].u_rx_unit.entry_s2[57]/D``, capture clock at
       5,287.9 ps
   * - shift, SS
     - hold
     - +34.6 ps
     - ``gen_phy[1].u_deskew_buffer.gen_row[1].row_tags[8]`` (clock at 286.1 ps) to
       ``gen_row[9].row_tags[6]/SI`` (344.3 ps), a scan path
   * - shift, FF
     - setup
     - +2,319.4 ps
     - ``rst_rx3_n`` (input, 2.0 ns budget) to ``gen_phy[3].u_rx_unit.entry_s2[57]/D``, capture clock at
       5,196.4 ps
   * - shift, FF
     - hold
     - +11.8 ps
     - ``gen_phy[2].u_deskew_buffer.read_gray[6]`` (clock at 194.2 ps) to
       ``u_read_pointer_sync.stage1[6]/D`` (230.5 ps), a core-to-receive crossing that only shift mode
       times

The project's own scripts in the same ``make signoff`` all passed, on the ECO's layout and the patched
RTL: the clock check, the area check (hold buffers 3.16% of cell area, SLVT 2.35% of cells), the
floorplan and scan check (utilization on the start placement, the rest on the ECO's layout), the scan
shift through 16 of 16 chains, the four-state reset, the reset runs (290 of 290 cases pass, none
listed), the calendar-switch sweep (37 of 156, the failing cases exactly as listed), the bump sources
and the skew schedule (every figure within 1.8 ps of release 1.0's). ``make mutant-proof`` was added to
them afterwards and was run on its own (PASS in 6 s; ``make mutant-proof-bad`` finds the difference at
step 19). ``make views`` built the views from the ECO's database and read them back, every check passing
(integration notes, section Hand-off views).

Release run
-----------

``signoff run signoff/bellis_gmp_eco.toml --release`` on the same layout, with the release bars and the
figures of signoff-1.1 as the record (run release-1.1), passed, alone on the machine but for the end of a
CI run in its first five minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  bench        20 of 20 items passed, 135 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  macros       7 of 7 items passed, 139 s
    PASS  crossings    11 of 11 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 329 s
    PASS  frozen       7 of 7 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  slack        45 of 45 items passed, 414 s
    PASS  corners      11 of 11 items passed, 414 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  routing      6 of 6 items passed, 1143 s
    PASS  power        8 of 8 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1479 s
    PASS  rtl          7 of 7 items passed, 1782 s
    PASS  exceptions   3 of 3 items passed, 2719 s
    PASS  clocks       22 of 22 items passed, 2719 s
    PASS  constrained  19 of 19 items passed, 2719 s
    PASS  sdc          25 of 25 items passed, 2720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or not judged
---------------------

* The part of the stage that takes a removed register off its scan chain has never run, since no patch
  so far removes a register. Adding registers ran in a trial of four new flops, which joined the chains
  and passed the scan check.
* The deskew patch of runs/tolerated_skew.rst was not tried as an ECO beyond counting its cones.
* No chip-level timing with the views of release 1.1 was run.
