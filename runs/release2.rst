Release 2.0
===========

Release 2.0 is the second implementation of the block from the released floorplan. The outline, pins,
pin order, macro places and orientation and the power grid are those of release 1.0. Synthesis,
placement, clock trees, scan chains and routing are new, from the RTL in rtl/, which now holds the
receive reset access and the CR test of release 1.1's ECO and the deskew change (attempts 2 and 3 of the
run record "Tolerated skew", wait 429). Attempt 1 of that record was judged at placement and kept out
(placed setup at SS -72.3 ps against +22.9 ps, section Decision of that record).

Flow
----

Three changes to the flow of release 1.0 plan the margins that release 1.1 had to add by ECO.

The configuration inputs. Release 1.1 left them 4.8 ps of setup at SS, after the ECO's hold buffers for
the chip's hold margin. Their budgets count from the mean clock arrival at the core registers, with a
minimum input delay of 0. Their capture registers sat at that mean, their clock paths share nothing
with the budget's reference pin, so the 5% derate on them is never taken back, and the pin reaches the
register in about 11 ps at FF. At FF they therefore needed about 40 ps of hold, which the buffers took
out of the 350 ps setup budget. The flow now takes the 35 registers that these inputs reach off the
core tree before it is built and hangs them on an early branch of their own (``port_clock_tap_0``,
70 ps ahead of the register mean at SS within 10 ps on placement wires, skew schedule). The sign-off
configuration lists them as a timing offset with that reason. ``cfg_out_ready`` had enabled 34 output
registers through a wide gate, which set the routed setup slack at SS to +3.7 ps in the first route of
this release. The config unit's output registers now load only while empty, so that input reaches
``cfg_out_valid`` alone (specification, section Config unit).

Margins. The tree stage repairs setup to 25 ps at SS and the post-route repair to 20 ps, since routing
read the tree stage's setup 36 ps worse. The post-route repair takes hold at FF in both modes to 14 ps,
for the chip's 8 ps and the up to 4.5 ps by which sign-off reads some shift-mode ends below the repair's
own timing.

Spares. 90 clusters of 10 spare cells are placed right after global placement, spread over the core
outside the macros, ahead of legalization and repair. Their places are in doc/spare_places.csv
(``make spare-places``) and in the integration notes.

The ECO stage of release 1.1 and its configuration are gone from this commit and stay at cbec756.
``make flow`` takes about 13 minutes on 4 threads (the tree stage 3.5 minutes), and ``make base``
rebuilds release 1.0's layout from commit 57e735e as the start of the frozen check.

Layout
------

Run route-2.0 is the routed layout of ``make flow``. The flow's own report on extracted wires
(``make flow-route-report``)::

    clk_core  slow  max  worst     22.7 ps  total        0.0 ps  failing      0
    cells 107224, cell area 16348.9 um2, hold buffers 455.5 um2, taps 232.3 um2, macros 5617.9 um2, core 32237.6 um2
    hold buffer area share of cell area (%)      2.79  <=   6.0  PASS
    SLVT share of cells (%)                      4.33  <=  25.0  PASS

Hold at FF read +14.0 ps in both modes, and the router left no violation. ``make footprint-check`` found
all 20 macros at the place and orientation of release 1.0's DEF and every strap and via of the grid from
M5 to M9 unchanged; it fails on a moved macro, a turned macro and a cut strap (``make
footprint-check-bad``).

.. image:: img/bellis_gmp_route.png
   :width: 300
   :alt: routed layout of route-2.0

Sign-off
--------

``make signoff`` from a clean checkout of 579c279 built the layout, which equals route-2.0 byte for
byte (the final DEF has the same checksum), rebuilt release 1.0's layout from its commit as the start of
the frozen check, and ran the full sign-off with ``--record`` (run signoff-2.0), alone on the machine::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  bench        20 of 20 items passed, 163 s
    PASS  macros       7 of 7 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  crossings    11 of 11 items passed, 372 s
    PASS  frozen       4 of 4 items passed, 485 s
    PASS  parasitics   3 of 3 items passed, 506 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  slack        45 of 45 items passed, 527 s
    PASS  corners      11 of 11 items passed, 533 s
    PASS  lvs          7 of 7 items passed, 723 s
    PASS  gatesim      24 of 24 items passed, 1522 s
    PASS  routing      6 of 6 items passed, 1542 s
    PASS  rtl          7 of 7 items passed, 1543 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  mutants      2 of 2 items passed, 1618 s
    PASS  power        8 of 8 items passed, 1722 s
    PASS  ir           2 of 2 items passed, 1854 s
    PASS  exceptions   3 of 3 items passed, 2864 s
    PASS  clocks       22 of 22 items passed, 2865 s
    PASS  constrained  19 of 19 items passed, 2865 s
    PASS  sdc          25 of 25 items passed, 2866 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures, in runs/signoff.csv, beside those of release 1.1:

==============================================  ===========================  ===========================
figure                                          release 1.1                  release 2.0
                                                (signoff-1.1, eco-1.1)       (signoff-2.0, route-2.0)
==============================================  ===========================  ===========================
setup slack, functional, SS / TT / FF           +4.8 / +91.3 / +130.1 ps     +29.8 / +114.6 / +135.7 ps
setup slack, shift, SS / FF                     +1,813.4 / +2,319.4 ps       +1,492.2 / +2,138.4 ps
hold slack, functional, SS / TT / FF            +34.6 / +22.7 / +13.4 ps     +32.3 / +20.9 / +11.6 ps
hold slack, shift, SS / TT / FF                 +34.6 / +22.7 / +11.8 ps     +29.9 / +20.9 / +11.6 ps
configuration inputs, setup at SS with the      3.2 ps                       101.4 ps
port driver (views)
cells synthesized / in the layout               91,544 / 109,125             91,139 / 107,224
cell area                                       16,519.8 um2                 16,348.9 um2
hold buffers, share of cell area                3.16%                        2.79% (6,002 cells)
SLVT share of cells                             2.35%                        4.33%
largest clock latency (insertion delay)         319.5 ps (clk_test, SS)      317.3 ps (clk_test, SS)
register skew, sign-off (every register)        30.3 ps                      91.7 ps (the 35 early
                                                                             registers included)
register skew per domain outside offsets, SS    19.5 ps (route-release)      25.4 ps (clk_rx1)
port register skew, sign-off                    16.0 ps                      22.1 ps
macro clock offsets at SS                       -78.4 to -62.0 ps            -86.7 to -54.6 ps
                                                (route-release)
north input registers' offset at SS             none (hold buffers)          -76.2 to -74.3 ps
worst slew at SS (limit 320 ps)                 282 ps                       294.7 ps (a scan input)
static IR drop, VSS / VDD                       1.96% / 1.84%                1.96% / 1.85%
power, workload at TT                           197.5 mW (156.7 macros)      197.8 mW (156.8 macros)
wire length                                     886,145 um                   910,926 um
coverage, lines / branches                      99.76% / 98.02%              99.77% / 98.03%
mutants, all / control                          29 of 30 / 20 of 20          29 of 30 / 20 of 20
DRC, router, opens and shorts                   0, 0, 0 and 0                0, 0, 0 and 0
==============================================  ===========================  ===========================

The register skew that sign-off reports spans every register of a domain. In release 2.0 it includes the
35 registers of the north inputs, which are clocked about 75 ps ahead on purpose, so the skew outside
the scheduled offsets is taken from the skew report (skew schedule), as the specification counts it.
Release 1.1's figure of that kind is release 1.0's, which its ECO moved by at most 1.8 ps. Release 2.0
has more hold buffers than release 1.1 but less of their area, since most of them are the small
``HB1xp67`` and ``HB3xp67`` delay cells. The frozen check found the ports, pins, pin order and outline of release 1.0's layout unchanged;
it counts 7,475 cells added, 3,244 removed, 56,767 resized and 99,584 moved, which it reports without
judging, since the [frozen] table of release 2.0 keeps only the footprint. The goals held: the outline,
the throughput, hold at FF of 11.6 ps in both modes against 8 ps and setup at SS of 29.8 ps against
15 ps.

The worst path of each check, mode and corner, with the clock arrival at the launching and the
capturing register (a capture time includes the period; an input starts at its budget after the mean
clock arrival):

.. list-table:: Worst paths (signoff-2.0)
   :header-rows: 1
   :widths: 12 10 8 70

   * - mode, corner
     - check
     - slack
     - path
   * - func, SS
     - setup
     - +29.8 ps
     - ``u_deskew_reader.read_row[39]`` (clock at 302.2 ps) to
       ``gen_phy[1].u_deskew_buffer.read_tag_group[47]/D``, capture clock at 894.9 ps
   * - func, SS
     - hold
     - +32.3 ps
     - ``gen_phy[0].u_rx_unit.entry_s2[213]`` (clock at 210.2 ps) to ``entry_s2[139]/SI`` (248.8 ps), a
       scan path
   * - func, FF
     - setup
     - +135.7 ps
     - ``cfg_out_ready`` (input, 350 ps budget) to ``u_config_unit.cfg_out_valid/D``, capture clock at
       745.7 ps on the early branch
   * - func, FF
     - hold
     - +11.6 ps
     - ``u_packer.word_data[98]`` (clock at 164.3 ps) to ``u_elastic_buffer.gen_bank[1]`` macro pin
       ``wdata_in[34]``, macro clock at 158.5 ps on its branch
   * - shift, SS
     - setup
     - +1,492.2 ps
     - ``rst_rx2_n`` (input, 2.0 ns budget) to ``gen_phy[2].u_deskew_buffer.bank_data[162]/D``, capture
       clock at 5,297.4 ps
   * - shift, SS
     - hold
     - +29.9 ps
     - ``cfg_in_data[3]`` (input, 0 ps minimum delay) to ``u_config_unit.in_data[3]/D``, capture clock at
       266.5 ps on the early branch
   * - shift, FF
     - setup
     - +2,138.4 ps
     - ``rst_rx2_n`` (input, 2.0 ns budget) to ``gen_phy[2].u_rx_unit.entry_s2[85]/D``, capture clock at
       5,199.0 ps
   * - shift, FF
     - hold
     - +11.6 ps
     - ``u_packer.word_data[98]`` (clock at 191.6 ps) to the same macro pin, macro clock at 191.3 ps

The worst hold at FF is a macro's write data in both modes. The elastic buffer's branch is short of its
planned offset (skew schedule, section Known shortfalls) and reached this macro only 5.8 ps before the
launching register, so the macro's 50 ps hold is met by the register's clock to output and its wire
(54.8 ps) with no hold buffer.

The project's own scripts in the same ``make signoff`` all passed on the routed layout::

    clock check: PASS
    area check: PASS
    floorplan and scan checks pass
    PASS: 16 of 16 scan chains shift
    scan_out known in all 456 samples
    reset_runs: 290 cases, 290 passed, 0 failed
    calendar_switch: 156 cases, 37 passed, 119 failed
    calendar_switch: the failing cases are exactly those listed
    skew table: PASS
    macros 20, special nets 2 with 95970 wiring lines, differences 0
    footprint check: PASS
    elastic_underflow: 6 cases, 6 passed, 0 failed
    restart_skew: 162 cases, 75 passed, 87 failed
    restart_skew: the failing cases are exactly those listed
    core_reset_step: 64 cases, 64 passed, 0 failed

The bump sources matched the floorplan, and the model check of the surviving mutant proved its clear
unobservable in 6 s. ``make signoff`` took 71 minutes from the clean checkout, the sign-off command 48
of them.

Skew schedule
-------------

``make skew-report`` on route-2.0 measured every branch again (skew schedule). Every offset lies within
+/-100 ps at SS and FF, the register skew of each domain within 60 ps (25.4 ps at most, ``clk_rx1`` at
SS) and the insertion delay within 380 ps (289.2 ps for ``clk_core`` at SS in functional mode; sign-off's
317.3 ps is ``clk_test`` in shift mode). The new north input branch lies 76.2 to 74.3 ps ahead of the
core mean at SS and 67.5 to 65.4 ps at FF, with 67.4 ps of setup into it at SS and 15.8 ps of hold at FF.
Three read branches (PHY 2, PHY 3 and the elastic buffer) and two write branches (PHY 0 and PHY 1) have
pins less than 70 ps ahead at SS, the elastic buffer's 54.6 ps at the least, and every slack around them
is positive.

Views
-----

``make views`` built the views from route-2.0 and read them back, every check passing (integration
notes, section Hand-off views). The configuration inputs keep 101.4 ps of setup at SS and 37.7 ps of hold
at FF with the budget's port driver, against 3.2 ps of setup in release 1.1. The worst setup at SS from
the views is 22.88 ps against the layout's 22.70 ps, and hold at FF 13.78 ps against 14.00 ps.

Release run
-----------

``signoff run signoff/bellis_gmp.toml --release`` in the same checkout, moved on to 80f1df1 (which adds
only the figures of signoff-2.0 in runs/signoff.csv and records), on the same layout with the release
bars and those figures as the record (run release-2.0), alone on the machine, 53 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  bench        20 of 20 items passed, 145 s
    PASS  macros       7 of 7 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  crossings    11 of 11 items passed, 323 s
    PASS  frozen       4 of 4 items passed, 416 s
    PASS  parasitics   3 of 3 items passed, 439 s
    PASS  electrical   13 of 13 items passed, 439 s
    PASS  corners      11 of 11 items passed, 457 s
    PASS  slack        45 of 45 items passed, 457 s
    PASS  lvs          7 of 7 items passed, 639 s
    PASS  routing      6 of 6 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1477 s
    PASS  rtl          7 of 7 items passed, 1538 s
    PASS  gatesim      24 of 24 items passed, 1553 s
    PASS  mutants      2 of 2 items passed, 1621 s
    PASS  power        8 of 8 items passed, 1735 s
    PASS  ir           2 of 2 items passed, 1888 s
    PASS  exceptions   3 of 3 items passed, 3113 s
    PASS  constrained  19 of 19 items passed, 3114 s
    PASS  clocks       22 of 22 items passed, 3115 s
    PASS  sdc          25 of 25 items passed, 3116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI run
------

``bash .ci/run`` on a clean clone of 80f1df1 with an empty HOME, alone on the machine, took 40 minutes
(``ci: 39 min`` for ``make ci``) and printed ``10 passed, 0 failed``: bench with coverage and mutants,
synthesis, the layout to GDS, release 1.0's base, the early checks on the placed layout, frozen,
placement, macros, grid, routing and slack on the routed layout (antenna not applicable), the floorplan
and scan check, the footprint check, the bump sources and equivalence of the routed netlist with the
RTL.

A later CI run of the same path on a clean clone of fe2a1c2 on the machine stopped with ``No space left
on device`` in the release 1.0 base and failed seven of its ten steps, because build folders of earlier
runs filled the disk. Those folders were removed, and ``.ci/run`` now stops at once when less than 16 GB
is free. On a clean clone of 78811b3 it then printed ``10 passed, 0 failed`` (``ci: 32 min``), and on
5d1070e, with the restart test of run restart-2, ``10 passed, 0 failed`` in 39 minutes (``ci: 38 min``).

Not run or not judged
---------------------

* No chip-level timing with the views of release 2.0 was run.
* The hold margin of 8 ps at FF allows for the 4 to 6 ps by which the chip's flat timing read a block's
  hold worse than the block alone; that figure was not measured again on this layout.
* The deskew change's restart case (design review, review of the deskew change, finding 1) is open. In
  release 2.0 ``make restart-skew`` judged its skew band at the end of each case's window, where a marker
  gap can have moved it by 20 blocks; from 5d1070e it judges the group skew of every frame (run
  restart-2 of the run record "Tolerated skew").
* The DRC deck ran on 68 of the die's 336 windows, as sign-off draws them, and the macros are black boxes
  in DRC and LVS (asap7 has no LVS deck; sign-off traces the metal to the cells' pins).
* Power and IR drop rest on the macro's typical-only view and the 1.8 mW per macro of the specification.
