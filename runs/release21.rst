Release 2.1: metal-only ECO
===========================

Release 2.1 carries one change of the deskew reader into the routed layout of release 2.0 in metal
alone, on the spare cells that release 2.0 placed for it. Every cell, fill and tap cell, clock tree cell
and macro stays where release 2.0 put it, at its size, so the masks below metal are those of release
2.0. The change stands as ``eco/1_deskew_restart.patch`` on the RTL of release 2.0, which stays in rtl/
together with its testbench and flow, so that ``make flow`` still builds release 2.0's layout.

The change
----------

After a restart of the search the backlog skip of release 2.0 stopped with the head up to five rows
behind its writer, so a fully equipped latest PHY's mark was found 23 to 29 core periods after its write
and a frame from 411.5 core periods missed its search (finding 1 of the review of the deskew change, run
restart-2 of the run record Tolerated skew). In release 2.1 the skip goes on to within two rows. A skip
releases the head's row of every macro and reads a distance that is one cycle old, so it needs three
rows. The register ``skip_far`` keeps its function (more than five rows), and the skip also runs on
``skip_near``, three to five rows, which is decoded from the row count of the age register of the same
cycle (``mark_age[8:2]``). Both registers exist in the layout, and no register is added, so the change
fits on spare gates. Widening ``skip_far`` itself would have read the late D nets of the age register:
mapped that way (trial B below), setup at SS missed by up to 52.1 ps.

Candidates
----------

There are no spare flops, so only a change of combinational logic can be carried in metal. The
candidates were run with ``make restart-skew`` (162 cases at the specified overhead spacing and marker
gaps) on copies of the RTL, judged frame by frame against the aim (a ready frame at 428 core periods or
less aligns at its own search, and from 434 nothing aligns). The ``gap`` cases at 434, 436 and 438
blocks, which ``make restart-skew`` does not run, were run for release 2.0 and candidates A, B and J to
find how close each comes to a forbidden alignment (run gap-probe).

.. list-table:: Candidates (runs restart-cand and gap-probe)
   :header-rows: 1
   :widths: 6 34 14 10 18 18

   * - 
     - change
     - ``late20`` cases missing a frame (lowest skew)
     - ``late17``
     - forbidden alignment
     - cost
   * - 2.0
     - none
     - 35 (411.5)
     - 2 (427.5)
     - none
     - 
   * - A
     - skip to within two rows
     - 6 (423.5)
     - 2 (427.5)
     - none; ``gap`` at 436 and 438 not aligned
     - 7 spares per PHY (as built)
   * - B
     - A, and the age three entries lower
     - 5 (425.5)
     - 0
     - ``gap`` at 436 and 438 aligned at 434.75
     - 2 ties per PHY more
   * - C
     - skip to within three rows, age as B
     - 12 (419.5)
     - 0
     - none at 440 to 455
     - as B
   * - D
     - A, and the age seven entries lower
     - 5 (425.5)
     - 0
     - not run at 434 to 438; lower age than B
     - a subtractor per PHY
   * - F
     - B, and a wait of 431
     - 1 (425.5)
     - 0
     - 433.5 aligned; not run at 434 to 438
     - B and a new compare per PHY
   * - G
     - B, and a wait of 433
     - 0
     - 0
     - ``gap`` at 440 and 443 aligned at 438.75
     - as F
   * - J
     - A, and a wait of 431
     - 4 (425.5)
     - 0
     - none; ``gap`` at 436 and 438 not aligned
     - A and a new compare per PHY on the timeout path
   * - E
     - A, the age counted from all four macros' write rows, and a timeout that waits out the backlog of
       the PHYs without a mark
     - 1 (427.5)
     - 2 (427.5)
     - none at 440 to 455
     - 1,041 cells more at synthesis, worst slack -82.4 ps against -47.4 ps

The ``phase`` group missed the same 25 cases in every candidate, and E missed 30. No candidate overflowed
a deskew buffer or raised another event. The age changes (B, D) and the longer waits (F, G) gain a few
cases each but move the largest skew that can align: B aligned a ``gap`` case at 434.75 and G one at
438.75, which is past the first overflow of the skew sweep with the marker gap in the first round
(437.5). E, which counts the earliest PHY's age to the entry and waits for the latest PHY's backlog, still
missed at 427.5: a restarted search finds each mark one to two rows late, and how late differs from PHY
to PHY and from frame to frame by more than the five core periods between 428 and 434. So no candidate
reaches the aim, and the one that needs 1,000 cells comes no closer than those that fit in metal. A, the
smallest, was built.

A probe of the reader (cycle stamps of each mark's write and find) on B showed why: the latest PHY's mark
was found 9.4 to 14.7 core periods after its write, and the earliest PHY's 6.9 to 13.9, with the age
giving 0 or 4 for either. A miss comes where the earliest is found early and the latest late.

The gate-level patch
--------------------

``eco/deskew_restart.sv`` holds the gates, and ``eco/deskew_restart.bind`` binds its ports to layout
pins. For each PHY the patch reads the QN pins of ``skip_far[k]`` and of the seven row bits of
``mark_age[k]`` and drives every functional load of ``skip_far[k]``'s QN net with ``skip_far_qn &&
!skip_near``. The scan input that the same net feeds stays on the flop's QN, so the scan chains are
unchanged. The seven gates of a PHY (two NAND2, one NOR2, two INV, an OAI22 and an AOI22 with joined B
pins) are exactly the kinds of one cluster, with three gates from any input to the output. A mapping of
the same function by synthesis took a second AOI22 from a cluster 20 um away and missed setup at SS by
17 ps, so the gates are written out, and synthesis with only the spare kinds keeps them.

.. list-table:: Spares used
   :header-rows: 1

   * - PHY
     - cluster
     - spares
     - loads moved to the patch
   * - 0
     - spare72, spare66
     - ``spare72_0`` to ``_3``, ``_5``, ``_7`` and ``spare66_6`` (AOI22, 40.7 um from its farthest pin)
     - ``_127762_/B``
   * - 1
     - spare50
     - ``spare50_0`` to ``_3``, ``_5`` to ``_7``
     - ``_140559_/B``
   * - 2
     - spare30
     - ``spare30_0`` to ``_4``, ``_6``, ``_7``
     - ``_125830_/B``, ``_158126_/A2``
   * - 3
     - spare8
     - ``spare8_0`` to ``_3``, ``_5`` to ``_7``
     - ``_105280_/A``

In each cluster ``_0`` and ``_1`` serve as inverters (``row[2]`` and ``skip_far``), ``_2`` and ``_3`` as
NAND2 of two row bits each, the NOR2 as ``row[6:3] == 0``, the OAI22 as ``row[2] == 0 && row[1:0] != 0``
and the AOI22 as the output. 28 spares are used: 8 INVx2, 8 NAND2x1, 4 NOR2x1, 4 OAI22x1 and 4 AOI22x1.
172 INVx2, 172 NAND2x1, 176 NOR2x1, 86 AOI22x1, 86 OAI22x1 and 90 BUFx4f remain, 872 in all, and 85 of
the 90 clusters are untouched. ``doc/spare_places.csv`` lists the spares used in each cluster and what
each computes.

Stage
-----

``make eco`` (tools/eco.mk, described in tools/README.rst) starts from release 2.0's routed database as
``make flow`` builds it in the same checkout. It applies the patches of eco/ to a copy of the sources and
synthesizes the copy, times the patch's pins in the start layout, maps the patch onto the spare kinds,
assigns each gate to the nearest free spare of its kind, and makes the edits in one router session:
``global_route -start_incremental``, the spares' inputs taken off their tie nets and wired, the loads
moved, the wires of every touched net taken up, ``global_route -end_incremental`` and
``detailed_route``. No repair or buffering command runs, and fill is not touched. The flow's final
stage then writes the GDS, DEF and netlist into build/eco/flow. The stage takes about 2.5 minutes on
3 threads. ``make eco-report`` compares the result with release 2.0's DEF and fails on any added,
removed, resized or moved cell; a moved filler and a resized spare each make it fail
(``make eco-report-bad``).

.. list-table:: What the ECO changed against release 2.0's layout (run eco-2.1)
   :header-rows: 1

   * - figure
     - release 2.1
   * - cells added, removed, resized, moved (fill and taps included)
     - 0, 0, 0, 0
   * - spares wired
     - 28
   * - nets added
     - 28 (the patch's own)
   * - nets rewired and routed again
     - 37: 28 row bits, 4 ``skip_far`` QN nets and 5 spare tie nets
   * - other nets routed again
     - none
   * - router violations
     - 0 (``detailed_route`` and a full check)

Timing
------

The ECO's own paths, from the stage's timing on extracted wires (``make eco`` and ``make
eco-timing-reads``, run eco-2.1):

.. list-table:: ECO paths (ps)
   :header-rows: 1

   * - load
     - setup, SS, functional
     - hold, FF, functional
     - hold, FF, shift
   * - ``_127762_/B`` (PHY 0)
     - 96.8
     - 87.1
     - 87.2
   * - ``_140559_/B`` (PHY 1)
     - 110.5
     - 73.2
     - 73.2
   * - ``_125830_/B`` (PHY 2)
     - 146.9
     - 73.1
     - 73.1
   * - ``_158126_/A2`` (PHY 2)
     - 269.7
     - 64.8
     - 64.8
   * - ``_105280_/A`` (PHY 3)
     - 52.3
     - 94.8
     - 94.8

The worst of them runs from ``mark_age[31]`` QN through ``spare8_0``, ``spare8_7`` and ``spare8_6`` to
``probe[38]``'s D pin. The paths through ``skip_far[k]``'s QN lost 50 to 53 ps of setup at SS (186.1 to
134.8 ps for PHY 0, 125.4 to 72.4 ps for PHY 3), and their hold at FF moved from 15.1 to 35.4 ps to
20.1 to 25.5 ps. The whole layout read +22.7 ps of setup at SS and +14.0 ps of hold at FF in both modes
before and after, the same as release 2.0.

Tests of the change
-------------------

Run restart-3 is ``make restart-skew`` on the patched RTL (162 cases, 129 passed, 33 failed, 263 s on 4
cores): every frame up to 421.5 core periods aligned at its own search. The cases that fail are listed
under ``restart_skew`` in signoff/pending. 29 of release 2.0's failing cases now pass, and none fails that
release 2.0 passed:

* ``late20``: 6 of 72 cases missed 1 to 5 ready frames at 423.5 to 427.5 and aligned 13 or 14 overhead
  frames after the receive reset (release 2.0: 35 cases from 411.5, aligned 8 to 35 frames later or not
  at all).
* ``late17``: 2 of 24 cases missed one frame at 427.5, as in release 2.0.
* ``phase``: the same 25 cases as release 2.0, each losing the frame of the restart.
* ``gap`` and ``slow1`` never aligned, and no deskew buffer overflowed.

Two ``late20`` cases at 428 blocks (``p0/ph1`` and ``up/ph1``) never aligned after their reset, so their
receive reset never restarted a search and they judge nothing. This weakness of the test is the same in
release 2.0.

Run phase-probe changed the PHY map 8 to 40 blocks after the earliest mark at skews of 300 and 400 blocks
(phase ``ph2``) on release 2.0 and on the patched RTL, and 0 to 16 blocks at all three phases on the
patched RTL. Every case lost the frame of the restart, raised ``skew_alarm`` once and aligned a frame
later: the backlog skip releases the marks already written (design review, review of the restart fix,
finding 2). Release 2.0's documents put that miss at 421.5 and above because the ``phase`` group ran only
426 to 428 blocks. ``make restart-skew`` now runs it at 300 and 400 blocks as well, and those 30 cases
are listed.

On the patched RTL (runs on a copy with the patch applied, the same files that ``make eco`` synthesizes):

=====================================================  ================================================
run                                                    result
=====================================================  ================================================
sign-off bench, coverage, mutants                      20 of 20; lines 99.77%, branches 98.03%; mutants
                                                       29 of 30 (the known survivor 21, proved by ``make
                                                       mutant-proof``) and 20 of 20
``make reset-runs``                                    290 of 290
``make calendar-switch``                               37 of 156, the failing cases exactly as listed
``make marker-gaps``                                   6 of 6
``make core-reset-phase``                              64 of 64
``make mutant-proof``, ``make mutant-proof-bad``       proved; counterexample at step 19 without the
                                                       clock relation
``tb/skew_sweep.sh`` (sweep-2.1)                       896 runs, no overflow up to 456; aligned at once
                                                       up to 428.5, after ``skew_alarm`` up to 432.5
``make restart-skew-bad``                              both wrong rows failed
=====================================================  ================================================

The design review of the change read the requirements, the specification and the patch, and its four
findings are in the design review (review of the restart fix).

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--release`` from a clean checkout of 8ca36d1 built release 2.0's layout,
whose final DEF equals route-2.0 byte for byte, carried the ECO into it (its DEF equals that of run
eco-2.1 byte for byte) and ran the full sign-off with the ECO's configuration and the release bars (run
signoff-2.1), alone on the machine::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  bench        20 of 20 items passed, 167 s
    PASS  design       14 of 14 items passed, 177 s
    PASS  macros       7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  crossings    11 of 11 items passed, 375 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  electrical   13 of 13 items passed, 458 s
    PASS  parasitics   3 of 3 items passed, 462 s
    PASS  slack        45 of 45 items passed, 481 s
    PASS  corners      11 of 11 items passed, 483 s
    PASS  frozen       6 of 6 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 674 s
    PASS  routing      6 of 6 items passed, 1285 s
    PASS  power        8 of 8 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  gatesim      24 of 24 items passed, 1527 s
    PASS  mutants      2 of 2 items passed, 1539 s
    PASS  rtl          7 of 7 items passed, 1650 s
    PASS  exceptions   3 of 3 items passed, 2854 s
    PASS  constrained  19 of 19 items passed, 2855 s
    PASS  clocks       22 of 22 items passed, 2855 s
    PASS  sdc          25 of 25 items passed, 2856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compared the layout with release 2.0's DEF and found no change in the base layers (the
same cells in the same places, fill included), the clock tree, the ports, pins, pin order and outline. It
counts 0 cells added, removed, resized and moved and 65 nets routed again (the 28 new nets and the 37
rewired ones). Equivalence proved the layout's netlist against the synthesized patched RTL, and the
rtl check against the patched RTL. The record check compared the run's main figures with those of
release 2.0 in runs/signoff.csv and found each within 2%, so the file was not rewritten. The goals held:
hold at FF of 11.6 ps in both modes against 8 ps and setup at SS of 29.8 ps against 15 ps.

.. list-table:: Release 2.1 against release 2.0 (signoff-2.1 and signoff-2.0)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - cells in the layout, cell area
     - 107,224, 16,348.9 um2
     - 107,224, 16,348.9 um2
   * - cells of the synthesized netlist
     - 91,139
     - 91,231 (the patched RTL)
   * - spares left
     - 900: 180 INVx2, 180 NAND2x1, 180 NOR2x1, 90 AOI22x1, 90 OAI22x1, 90 BUFx4f
     - 872: 172, 172, 176, 86, 86, 90
   * - setup at SS, functional and shift
     - +29.8 ps, +1,492.2 ps
     - +29.8 ps, +1,491.7 ps
   * - setup at FF, functional
     - +135.7 ps
     - +135.7 ps
   * - hold at FF, functional and shift
     - +11.6 ps, +11.6 ps
     - +11.6 ps, +11.6 ps
   * - hold at SS, functional and shift
     - +32.3 ps, +29.9 ps
     - +32.3 ps, +29.4 ps
   * - register skew, port skew (sign-off)
     - 91.7 ps, 22.1 ps
     - 91.7 ps, 22.1 ps
   * - insertion delay (``clk_test``, SS)
     - 317.3 ps
     - 317.3 ps
   * - static IR drop
     - 1.957% (13.7 mV)
     - 1.957% (13.7 mV)
   * - power (TT)
     - 197.81 mW
     - 197.81 mW
   * - wire length, vias
     - 910,926 um, 1,222,477
     - 911,266 um, 1,222,716
   * - nets routed again against the start
     - 
     - 65
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst path of each check, mode and corner is that of release 2.0 (run record "Release 2.0", section
Sign-off), with the same slack within 0.5 ps:

.. list-table:: Worst paths (signoff-2.1)
   :header-rows: 1
   :widths: 12 10 8 70

   * - mode, corner
     - check
     - slack
     - path
   * - func, SS
     - setup
     - +29.8 ps
     - ``u_deskew_reader.read_row[39]`` to ``gen_phy[1].u_deskew_buffer.read_tag_group[47]/D``
   * - func, SS
     - hold
     - +32.3 ps
     - ``gen_phy[0].u_rx_unit.entry_s2[213]`` to ``entry_s2[139]/SI``, a scan path
   * - func, FF
     - setup
     - +135.7 ps
     - ``cfg_out_ready`` (input) to ``u_config_unit.cfg_out_valid/D``
   * - func, FF
     - hold
     - +11.6 ps
     - ``u_packer.word_data[98]`` to ``u_elastic_buffer.gen_bank[1]`` macro pin ``wdata_in[34]``
   * - shift, SS
     - setup
     - +1,491.7 ps
     - ``rst_rx2_n`` (input) to ``gen_phy[2].u_deskew_buffer.bank_data[162]/D``
   * - shift, SS
     - hold
     - +29.4 ps
     - ``cfg_in_data[3]`` (input) to ``u_config_unit.in_data[3]/D``
   * - shift, FF
     - setup
     - +2,138.7 ps
     - ``rst_rx2_n`` (input) to ``gen_phy[2].u_rx_unit.entry_s2[85]/D``
   * - shift, FF
     - hold
     - +11.6 ps
     - ``u_packer.word_data[98]`` to the same macro pin

The ECO's own paths (section Timing) are not among these: their worst, +52.3 ps of setup at SS in the
stage's own timing, is 22 ps above the block's worst, and their hold at FF is 64.8 ps or more. On the
ECO paths of the first trial (B) the stage's timing read 8 to 9 ps below sign-off's.

.. image:: img/bellis_gmp_eco21.png
   :width: 300
   :alt: the ECO's layout: macros in grey, cells in light grey, unused spare clusters in blue, the 28 spares used in red and the five cells whose pins moved in green

The picture (``make eco-picture``) shows the four used clusters beside the deskew reader's registers of
each PHY in the middle of the block, from PHY 3 in the south to PHY 0 in the north, the AOI22 of spare66
north of PHY 0's cluster, and the five cells whose inputs moved to the patch.

The project's own scripts in the same ``make signoff`` passed on the ECO's layout and the patched RTL:
the flow's report on extracted wires (setup at SS +22.7 ps, hold buffers 2.79% of cell area, SLVT 4.33%
of cells, as in release 2.0), the floorplan and scan check, the scan shift through all 16 chains on the
ECO's netlist, the four-state reset, the reset runs (290 of 290), the calendar-switch sweep (37 of 156,
failing cases as listed), the bump sources, the skew schedule (every branch and domain as in release
2.0), the marker gaps (6 of 6), the restarted searches (192 cases, 129 passed, the 63 failing ones
exactly as listed), the core resets (64 of 64) and the model check of the surviving mutant. ``make
eco-restart-skew-bad`` then failed both wrong rows on the same logs.

Views
-----

``make views`` in the same checkout (run views-2.1) built the views from the ECO's layout and passed
every read-back check. Every figure of the check equals that of release 2.0's views: pins, arcs, each
port's slack, the worst setup at SS (22.88 ps from the views, 22.70 ps from the layout), hold at FF
(13.78 and 14.00 ps) and the configuration inputs' 101.4 ps of setup at SS with the port driver. The
netlist and the SPEF hold the 28 new nets (109,217 nets), and the GDS is 27 kB larger.

What was not run or stays weak
------------------------------

* The aim of 428 core periods at every search is not reached (section Candidates), and the frame of a
  restart after the earliest mark is lost at any skew. Both are listed in signoff/pending.
* Candidates D and F were not run at 434 to 438 blocks, and the probe of find times was run on B, which
  has the same skip as A, not on A itself.
* Two ``late20`` cases never restart a search (section Tests of the change), and the restart test's
  judgement was seen to fail only on real misses, not on a case built to break each of its rules.
* The equivalence target, run on release 2.0's netlist against the patched RTL as a bad input, ended
  undecided after 20 minutes (exit 2, which fails) with the deskew reader among its suspects, not with a
  counterexample.
* The patch's gates are written out, so the mapping's margin (``ECO_MAP_MARGIN``, 90 ps) rests on one
  trial. The binding tells scan inputs from functional loads by the pin name ``SI``, which holds for the
  four nets of this patch.
* No chip-level timing has been run with the views, as in release 2.0.

CI
--

``bash .ci/run`` on a clean clone of 048a072 with an empty HOME, alone on the machine, took 34 minutes
and left 8.8 GB of build files: ``9 passed, 0 failed`` (``make ci`` 33 minutes). Its steps are the bench
checks with coverage and mutants on the patched RTL, synthesis and release 2.0's layout, the early
checks on the placed layout, ``make eco`` (whose report and timing fail on a changed cell or a missed
goal), frozen, equivalence, placement, macro, grid, routing, antenna and slack on the ECO's layout with
its configuration, the floorplan and scan check, the bump sources and equivalence of the ECO's netlist
with the patched RTL. Release 1.0's layout is no longer rebuilt in CI, since the ECO's frozen check
starts from release 2.0's layout.
