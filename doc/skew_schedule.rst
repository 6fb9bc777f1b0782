Skew schedule
=============

Bellis-GMP has five clock trees, one from each clock mux: ``u_clock_mux_core`` for ``clk_core`` and
``gen_phy[N].u_clock_mux`` for ``clk_rxN``. The register trees are balanced. The intentional offsets are
the clock pins of the 20 register file macros and the 35 registers of the config unit that the north
configuration inputs reach. This document lists each offset as a timing exception is listed: which pins,
which tap, the path that it serves, its slack and its reason. The limits come from the Bellis-GMP
specification, section "Clock trees and skew schedule".

The figures below are those of the routed layout of release 3.0 (route-3.0), except where a section
names release 2.0's layout (route-2.0). Releases 2.0 and 3.0 are new implementations inside the outline,
pins and macro places of release 1.0, with new synthesis, placement, clock trees and routing, so their
trees and branches were built anew each time.

Construction
------------

Before clock tree synthesis, two kinds of clock pins are taken off their nets, so that the tree builder
balances the other registers only. The macro clock pins are found by their pin type in the macro's LEF.
The registers of the north configuration inputs (``cfg_in_data*``, ``cfg_in_valid``, ``cfg_in_last`` and
``cfg_out_ready``) are found by a walk of the database forward from the nets of these ports. The walk
passes through at most four gates and ends at any cell with a clock pin. A register counts when the walk
reaches its ``D`` pin. Macros and clock gates stop the walk. Each pin is kept with the net that it was
taken from, and the flow stops if no macro clock pin or no such register is found. The register trees
are then built with a skew bound of 40 ps and SLVT tree buffers.

After the tree is built, the macro clock pins of one memory on one clock form a branch. Each branch hangs
on the output of its clock mux, the earliest tap of the tree, through a buffer of its own
(``macro_clock_tap_N``, a ``BUFx12f_ASAP7_75t_SL`` placed at the mux, driving the net
``macro_clock_branch_N``), and gets a small balanced tree to its pins. A branch whose pins arrive on
average more than 82 ps ahead of its domain, on wires estimated from the placement, is slowed by delay
cells (``BUFx2_ASAP7_75t_L``) ahead of its buffer, one at a time and at most eight.

The registers of the north inputs then form one branch for each net that they were taken from. In
route-2.0 all 35 were on the ``clk_core`` mux output, so there is one branch, ``port_clock_branch_0``. It
hangs on the mux output through its own tap buffer (``port_clock_tap_0``, the same cell as the macro
taps), which is placed at the middle of its registers next to the north pins, and gets a small tree of
its own. Delay cells of the same kind as on the macro branches are added ahead of the tap, one at a time
and at most twelve, while the registers arrive on average more than 80 ps ahead of the register mean at
SS (the planned 70 ps and a tolerance of 10 ps) on wires estimated from the placement. The flow stops
with an error if the branch then lies outside 60 to 80 ps ahead on the same wires.

The cells of every branch are marked ``dont_touch``, so that timing repair leaves the schedule as built.
The constraints are then read again, so that the port budgets follow the built tree, and setup and hold
are repaired.

The nominal latency of a domain is the mean clock arrival at its registers, midway between the early
and the late arrival, as for the port budgets. Clock gates and macros are not counted as registers. In
the skew report, the registers on a branch are not counted in their domain's nominal latency and skew
either. The flow counts them in the register mean that it builds the port branch against, which moves
that mean by well under 1 ps.

========================  ==========  =======================================================
Quantity                  Limit       Measured as
========================  ==========  =======================================================
Offset of a macro pin     +/-100 ps   pin arrival less the domain's nominal latency
Register skew             60 ps       latest less earliest register arrival in a domain
Insertion delay           380 ps      latest arrival of a register or macro pin, per clock
========================  ==========  =======================================================

The planned offset is 70 ps ahead at SS. The skew report holds the port branch to the same offset limit
as the macro pins.

Offsets
-------

Figures are from run route-3.0, the routed layout of release 3.0 built by ``make flow`` (layout written
at 2026-12-25 06:18:31 UTC in the clean checkout of make signoff, equal to route-3.0), measured by ``make
skew-report``. The wires were extracted from the routed
layout once and read back as SPEF, and each corner was timed in a session of its own with only that
corner's Liberty loaded, in functional mode. Offsets are the range over the branch's pins. Slack is the
worst over the branch's paths, in ps, with 5% OCV, uncertainty and the derated macro view. Every offset
lies within the +/-100 ps limit at both corners. At SS the branches lie 46.5 to 85.8 ps ahead, and at
FF 27.5 to 59.2 ps ahead. The 96 spare flops are counted with their domains' registers.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 16 8 8 8 8 8 8

   * - offset
     - clock pins
     - tap
     - path
     - offset SS
     - offset FF
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - deskew write, PHY 0
     - ``wclk`` of ``gen_phy[0].u_deskew_buffer`` banks 0 to 3
     - ``macro_clock_tap_0`` behind one delay cell, ``clk_rx0`` mux
     - write registers in the pair channels to macro write pins
     - -72.1 to -63.4
     - -47.4 to -41.2
     - 2153.5
     - 2281.0
     - 85.5
     - 25.0
   * - deskew write, PHY 1
     - ``wclk`` of ``gen_phy[1].u_deskew_buffer``
     - ``macro_clock_tap_2`` behind one delay cell, ``clk_rx1`` mux
     - as PHY 0
     - -85.8 to -77.7
     - -58.7 to -53.3
     - 2094.5
     - 2244.5
     - 109.4
     - 40.5
   * - deskew write, PHY 2
     - ``wclk`` of ``gen_phy[2].u_deskew_buffer``
     - ``macro_clock_tap_4`` behind one delay cell, ``clk_rx2`` mux
     - as PHY 0
     - -77.2 to -71.1
     - -49.8 to -46.5
     - 2107.1
     - 2252.0
     - 87.4
     - 25.5
   * - deskew write, PHY 3
     - ``wclk`` of ``gen_phy[3].u_deskew_buffer``
     - ``macro_clock_tap_6`` behind two delay cells, ``clk_rx3`` mux
     - as PHY 0
     - -70.1 to -69.7
     - -49.3 to -48.9
     - 2091.6
     - 2238.9
     - 82.9
     - 27.2
   * - deskew read, PHY 0
     - ``rclk`` of ``gen_phy[0].u_deskew_buffer`` banks 0 to 3
     - ``macro_clock_tap_1`` behind one delay cell, ``clk_core`` mux
     - read address and enable to macro; macro read data to the read registers
     - -82.4 to -75.5
     - -59.2 to -55.2
     - 190.5 / 345.4
     - 344.0 / 379.1
     - 97.1 / 95.1
     - 41.6 / 119.6
   * - deskew read, PHY 1
     - ``rclk`` of ``gen_phy[1].u_deskew_buffer``
     - ``macro_clock_tap_3`` behind one delay cell, ``clk_core`` mux
     - as PHY 0
     - -69.0 to -62.0
     - -47.8 to -43.3
     - 221.3 / 311.2
     - 381.9 / 355.4
     - 74.9 / 106.6
     - 27.2 / 129.6
   * - deskew read, PHY 2
     - ``rclk`` of ``gen_phy[2].u_deskew_buffer``
     - ``macro_clock_tap_5``, ``clk_core`` mux
     - as PHY 0
     - -79.4 to -73.2
     - -46.4 to -42.7
     - 243.4 / 306.6
     - 391.4 / 348.6
     - 100.0 / 97.0
     - 32.2 / 126.9
   * - deskew read, PHY 3
     - ``rclk`` of ``gen_phy[3].u_deskew_buffer``
     - ``macro_clock_tap_7``, ``clk_core`` mux
     - as PHY 0
     - -60.5 to -54.5
     - -34.4 to -31.3
     - 112.9 / 297.4
     - 321.6 / 339.3
     - 77.0 / 114.0
     - 15.0 / 142.1
   * - elastic buffer
     - ``wclk`` and ``rclk`` of ``u_elastic_buffer`` banks 0 to 3
     - ``macro_clock_tap_8``, ``clk_core`` mux
     - packer to macro write and read pins; macro read data to the mapper
     - -50.4 to -46.5
     - -30.8 to -27.5
     - 133.3 / 299.2
     - 322.6 / 310.6
     - 73.5 / 127.0
     - 14.4 / 148.2
   * - north inputs
     - ``CLK`` of 35 registers of ``u_config_unit``, ``in_data`` (32), ``in_valid``, ``in_last`` and
       ``cfg_out_valid``
     - ``port_clock_tap_0`` behind four delay cells, ``clk_core`` mux
     - configuration inputs to the registers, and the registers onward
     - -62.0 to -59.6
     - -54.6 to -52.0
     - 68.7 / 70.8
     - 150.0 / 194.9
     - 40.9 / 40.9
     - 15.3 / 14.6

Where two slacks are given, the first is for paths into the branch's macros or registers and the second
for paths out of them. The write side of the deskew macros has no path out.

The register trees of the same run are given below, in ps. The register counts leave out the 35
registers of the port branch. Insertion delay counts the macro pins and branch registers of the domain
as well as its registers. Every skew is within 60 ps and every insertion delay within 380 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - nominal SS
     - nominal FF
     - skew SS
     - skew FF
     - insertion SS
     - insertion FF
   * - ``clk_core``
     - 8037
     - 256.8
     - 166.3
     - 16.2
     - 15.9
     - 266.6
     - 175.2
   * - ``clk_rx0``
     - 3366
     - 215.9
     - 138.8
     - 14.7
     - 10.5
     - 221.1
     - 143.8
   * - ``clk_rx1``
     - 3366
     - 244.4
     - 163.3
     - 18.5
     - 19.3
     - 255.5
     - 175.2
   * - ``clk_rx2``
     - 3366
     - 258.2
     - 170.0
     - 13.4
     - 14.2
     - 264.0
     - 176.2
   * - ``clk_rx3``
     - 3366
     - 285.2
     - 193.3
     - 12.8
     - 18.3
     - 289.8
     - 200.6

Reasons
-------

Deskew write (``wclk``, receive clocks). The macro needs 50 ps of hold at every write, address and enable
pin (55 ps derated), at every corner. With the macro clocked ahead of the write registers, their data
leaves after the macro's edge by the offset plus the clock to output, so hold is met from the clock and
the pair channels need few hold buffers. The write path gives up the same offset of setup, which the
2.56 ns receive period absorbs many times over.

Deskew read (``rclk``, ``clk_core``). The macro's clock to output is 218 ps in its typical view, 240 ps
derated, a third of the 640 ps period. Clocking it ahead of the read registers in the channel gives the
read data the offset on top of the cycle. The read address and enable give up the offset, within the
register to macro budget of about 414 ps. The read data hold is met by the clock to output alone.

Elastic buffer (``wclk`` and ``rclk``, ``clk_core``). Both ports of each macro sit on one branch, so the
macro sees one clock. The read side gains as the deskew read does, ahead of the GMP mapper, and the write
side meets the macro hold from the clock as the deskew write does.

North inputs (registers of the config unit, ``clk_core``). The budgets of the configuration inputs count
from the mean clock arrival, with a minimum input delay of 0. The clock paths to their capture registers
share nothing with the reference pin, so OCV is not taken back, and the path from the pin to the
register takes about 11 ps at FF. Clocked at the mean arrival, these registers needed about 40 ps of hold
at FF. The hold buffers that release 1.1 added on these inputs took setup from the 350 ps input budget
and left 4.8 ps of setup at SS. Clocked 70 ps ahead of the mean, the registers meet hold without
hold buffers. In the routed netlist of route-2.0 each of these inputs reaches its register through its
port buffer alone, and ``cfg_out_ready`` through its port buffer and two gates. ``cfg_out_valid`` is on
the branch because ``cfg_out_ready``, an input, reaches it alone, since the config unit's output
registers load only while they are empty. The block's sign-off configuration lists these registers as a
timing offset, with this reason.

Registers on port paths take no offset, except the registers of the north configuration inputs above.

Known shortfalls
----------------

Branches short of the planned offset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In run route-3.0, every pin of the PHY 1 read branch (62.0 to 69.0 ps ahead), of the PHY 3 read branch
(54.5 to 60.5 ps) and of the elastic buffer branch (46.5 to 50.4 ps) comes out short of the planned 70 ps
at SS, and so do some pins of the PHY 0 write branch (63.4 to 72.1 ps) and of the PHY 3 write branch
(69.7 to 70.1 ps). The other branches lead by up to 85.8 ps (PHY 1 write), which is more than the 82 ps
at which the construction adds delay cells, though within the limit. The port branch lies 59.6 to 62.0 ps
ahead, 0.4 ps short of its window of 60 to 80 ps at its latest register on the routed wires, and its
setup at SS is 68.7 ps. Every slack around the short branches is positive (table above). The delay cells
are chosen anew in every layout run on placement estimates, so the set of short branches changes from run
to run: in route-2.0 they were the PHY 2 and PHY 3 read branches, the elastic buffer and the PHY 0 and
PHY 1 write branches.

The causes were traced on route-2.0, and they are the same kinds in route-3.0, where the PHY 3 read and
elastic buffer branches again hang on the mux output with no delay cell.

A branch is built from the mux output, its own tap buffer and its own small tree, with delay cells ahead
of the tap where the branch is too early. The mux output is the earliest tap of the tree, so a branch can
never arrive before the mux plus its own buffer and tree. In route-2.0, at SS the ``clk_core`` mux output
is reached at
85.4 ps and the register tree takes a further 189.9 ps to the nominal latency of 275.3 ps. The short
branches take the following times from the mux output to their pins at SS (``skew_slow.tsv`` of
route-2.0, source, tap input and tap output arrivals). The time to the tap input includes the delay
cells and their wires.

.. list-table::
   :header-rows: 1

   * - branch
     - mux output (ps)
     - to tap input (ps)
     - tap buffer (ps)
     - own tree (ps)
     - lead (ps)
   * - deskew read, PHY 2
     - 85.4
     - 35.4 (one cell)
     - 19.0
     - 67.3 to 75.2
     - 60.3 to 68.2
   * - deskew read, PHY 3
     - 85.4
     - 0.9 (no cell)
     - 24.8
     - 87.9 to 94.4
     - 69.8 to 76.3
   * - elastic buffer
     - 85.4
     - 1.0 (no cell)
     - 24.7
     - 108.1 to 109.6
     - 54.6 to 56.1
   * - deskew write, PHY 0
     - 53.4
     - 43.3 (two cells)
     - 18.1
     - 41.1 to 49.6
     - 61.6 to 70.1
   * - deskew write, PHY 1
     - 56.4
     - 26.9 (one cell)
     - 18.1
     - 56.2 to 64.1
     - 59.0 to 66.9

The PHY 3 read and elastic buffer branches hang on the mux output with no delay cell, so they are limited
by their own tap and tree, which reach the macros furthest from the core mux. The PHY 3 read branch
misses by 0.2 ps at its latest pin. The elastic buffer branch misses by 13.9 to 15.4 ps, and its own tree
is the slowest of the table. The PHY 2 read branch and the two short write branches are limited by their
delay cells instead. Each cell was inserted because the branch still came out more than 82 ps ahead on
average on the wires estimated from the placement. Without its cell, the PHY 2 read branch would lead by
roughly 35 ps more, about 96 to 104 ps on the routed layout, partly beyond the limit. One cell is too
coarse a step here.

Two other ways of hanging the macro clock pins were tried before the branches (run record "First clock
tree", section Macro taps). Taps on the register tree net nearest each pin's target loaded the upper
tree with long branches and scattered the offsets from -143 to +36 ps. Taps restricted to nets within
30 um of the macro found no net early enough for the far deskew macros, because the early tree levels
lie near the north edge. Since then the macro branch construction has changed only in the names of the
tap buffers and their nets. The 82 ps threshold (the 70 ps plan plus a tolerance of 12 ps), the tap
buffer and the delay cell have kept their first values. A faster branch (larger cells, a higher routing
layer for its trunk) and a finer delay step have not been tried.

The shortfall costs no timing. Every slack of the table is positive at both corners. The read data of
the short read branches lose at most 15.4 ps of the planned lead and keep 291.6 ps or more of setup at
SS. The paths into these macros gain what the read data lose, and the smallest of them, 111.3 ps into
the elastic buffer at SS, would be at most 15.4 ps smaller at the full 70 ps. Hold into these macros is
met by 14.4 ps or more at FF. Hold at the macro pins of the two short write branches is met by 21.9 ps
or more at FF.

Small slacks
^^^^^^^^^^^^

Hold into the elastic buffer macros, 14.4 ps at FF, is the smallest hold slack of the table. The port
branch has the smallest setup slack, 34.2 ps at SS on its paths out of the registers, and holds at FF by
15.8 ps into its registers and 15.2 ps out of them. These hold slacks lie little above the 14 ps hold
margin of the post-route repair.

Other limits
^^^^^^^^^^^^

The figures rest on the typical-only macro view with a 10% derate, so they are estimates. They were
measured at SS and FF in functional mode only. The shift mode and the TT corner were not measured branch
by branch.
