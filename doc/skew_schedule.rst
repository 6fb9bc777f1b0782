Skew schedule
=============

Bellis-GMP has five clock trees, one from each clock mux: ``u_clock_mux_core`` for ``clk_core`` and
``gen_phy[N].u_clock_mux`` for ``clk_rxN``. The register trees are balanced, and the only intentional
offsets are the clock pins of the 20 register file macros. This document lists each offset as a timing
exception is listed: which pins, which tap, the path that it serves, its slack and its reason. The limits
come from the Bellis-GMP specification, section "Clock trees and skew schedule".

The figures below are those of the routed layout of release 1.0 (route-release). The ECO of release
1.1 kept the trees, and its skew report (``make signoff``, layout eco-1.1) reads each of the 110 figures
of the clock check within 1.8 ps of them, the largest move being the insertion delay of ``clk_rx3`` at
SS (276.0 to 277.8 ps).

Construction
------------

The macro clock pins are found by their pin type in the macro's LEF and are taken off their nets before
clock tree synthesis, so that the tree builder balances registers only. The register trees are built
with a skew bound of 40 ps and SLVT tree buffers.

After the tree is built, the macro clock pins of one memory on one clock form a branch. Each branch hangs
on the output of its clock mux, the earliest tap of the tree, through a buffer of its own
(``macro_clock_tap_N``, driving the net ``macro_clock_branch_N``), and gets a small balanced tree to
its pins. A branch that arrives more than 82 ps ahead of its domain on wires estimated from the
placement is slowed by delay cells (``BUFx2_ASAP7_75t_L``) ahead of its buffer, one at a time. The
branch cells are marked ``dont_touch``, so that timing repair leaves the schedule as built. The
constraints are then read again, so that the port budgets follow the built tree, and setup and hold are
repaired.

The nominal latency of a domain is the mean clock arrival at its registers, midway between the early
and the late arrival, as for the port budgets. Clock gates and macros are not counted as registers.

========================  ==========  =======================================================
Quantity                  Limit       Measured as
========================  ==========  =======================================================
Offset of a macro pin     +/-100 ps   pin arrival less the domain's nominal latency
Register skew             60 ps       latest less earliest register arrival in a domain
Insertion delay           380 ps      latest arrival of a register or macro pin, per clock
========================  ==========  =======================================================

The planned offset is 70 ps ahead at SS.

Offsets
-------

Figures are from run route-release (routed layout of commit 4d0954a, built from a clean checkout by
make signoff). The wires were extracted from the routed
layout once and read back as SPEF, and each corner was timed in a session of its own with only that
corner's Liberty loaded, in functional mode (``make skew-report``). Offsets are the range over the
branch's pins. Slack is the worst over the branch's paths, in ps, with 5% OCV, uncertainty and the
derated macro view. Every offset lies within the +/-100 ps limit at both corners. At FF the branches lie
36.0 to 54.5 ps ahead.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 16 8 8 8 8 8 8

   * - offset
     - macro clock pins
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
     - -72.4 to -63.2
     - -46.9 to -40.8
     - 2124.6
     - 2265.8
     - 84.1
     - 23.0
   * - deskew write, PHY 1
     - ``wclk`` of ``gen_phy[1].u_deskew_buffer``
     - ``macro_clock_tap_2`` behind one delay cell, ``clk_rx1`` mux
     - as PHY 0
     - -73.5 to -65.5
     - -48.1 to -42.9
     - 2104.6
     - 2249.9
     - 86.1
     - 24.2
   * - deskew write, PHY 2
     - ``wclk`` of ``gen_phy[2].u_deskew_buffer``
     - ``macro_clock_tap_4`` behind one delay cell, ``clk_rx2`` mux
     - as PHY 0
     - -68.3 to -62.0
     - -42.7 to -39.6
     - 2112.0
     - 2257.1
     - 77.9
     - 17.0
   * - deskew write, PHY 3
     - ``wclk`` of ``gen_phy[3].u_deskew_buffer``
     - ``macro_clock_tap_6`` behind one delay cell, ``clk_rx3`` mux
     - as PHY 0
     - -66.5 to -66.0
     - -42.0 to -41.6
     - 2102.5
     - 2248.8
     - 82.7
     - 21.7
   * - deskew read, PHY 0
     - ``rclk`` of ``gen_phy[0].u_deskew_buffer`` banks 0 to 3
     - ``macro_clock_tap_1`` behind two delay cells, ``clk_core`` mux
     - read address and enable to macro; macro read data to the read registers
     - -74.5 to -68.4
     - -54.5 to -51.3
     - 202.4 / 349.5
     - 366.1 / 378.6
     - 89.1 / 100.4
     - 34.3 / 123.0
   * - deskew read, PHY 1
     - ``rclk`` of ``gen_phy[1].u_deskew_buffer``
     - ``macro_clock_tap_3`` behind one delay cell, ``clk_core`` mux
     - as PHY 0
     - -78.4 to -72.5
     - -51.8 to -48.5
     - 196.6 / 338.0
     - 359.3 / 367.3
     - 101.7 / 91.7
     - 35.3 / 121.3
   * - deskew read, PHY 2
     - ``rclk`` of ``gen_phy[2].u_deskew_buffer``
     - ``macro_clock_tap_5``, ``clk_core`` mux
     - as PHY 0
     - -77.9 to -71.6
     - -41.8 to -38.3
     - 209.1 / 295.8
     - 373.9 / 333.3
     - 109.5 / 92.2
     - 29.7 / 130.4
   * - deskew read, PHY 3
     - ``rclk`` of ``gen_phy[3].u_deskew_buffer``
     - ``macro_clock_tap_7``, ``clk_core`` mux
     - as PHY 0
     - -65.5 to -64.9
     - -36.5 to -36.0
     - 143.9 / 319.8
     - 336.3 / 350.8
     - 91.4 / 103.6
     - 21.1 / 136.1
   * - elastic buffer
     - ``wclk`` and ``rclk`` of ``u_elastic_buffer`` banks 0 to 3
     - ``macro_clock_tap_8``, ``clk_core`` mux
     - packer to macro write and read pins; macro read data to the mapper
     - -67.9 to -66.5
     - -43.0 to -41.6
     - 122.7 / 332.5
     - 334.5 / 339.5
     - 79.6 / 109.7
     - 18.1 / 135.9

Where two slacks are given, the first is for paths into the macro and the second for paths out of it.
The write side of the deskew macros has no path out.

The register trees of the same run are given below, in ps. Insertion delay counts the macro pins of the
domain as well as its registers.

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
     - 7810
     - 254.3
     - 165.7
     - 12.0
     - 11.7
     - 261.7
     - 171.9
   * - ``clk_rx0``
     - 3421
     - 214.5
     - 137.6
     - 19.5
     - 14.5
     - 229.5
     - 148.5
   * - ``clk_rx1``
     - 3421
     - 232.1
     - 152.6
     - 12.2
     - 9.2
     - 237.7
     - 157.5
   * - ``clk_rx2``
     - 3421
     - 249.7
     - 163.5
     - 15.5
     - 13.4
     - 260.0
     - 171.6
   * - ``clk_rx3``
     - 3421
     - 269.7
     - 180.2
     - 12.1
     - 12.6
     - 276.0
     - 187.3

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

Registers on port paths take no offset.

Known shortfalls
----------------

Read branches short of the planned offset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In run route-release, every pin of the PHY 3 read branch (64.9 to 65.5 ps ahead) and of the elastic
buffer branch (66.5 to 67.9 ps) comes out short of the planned 70 ps at SS, and so do some pins of the
PHY 0 read branch (68.4 to 74.5 ps). The PHY 2 read branch, which was short behind one delay cell on the
routed layout of 2026-12-23 20:16 UTC, got no delay cell in route-release and now leads by 71.6 to 77.9
ps. The delay cells are chosen anew in every layout run on placement estimates, so the set of short
branches can change from run to run.

A branch is built from the mux output, its own tap buffer and its own small tree, with delay cells ahead
of the tap where the branch is too early. The mux output is the earliest tap of the tree, so a branch can
never arrive before the mux plus its own buffer and tree. At SS the ``clk_core`` mux output is reached at
70.4 ps and the register tree takes a further 183.9 ps to the nominal latency of 254.3 ps. The three
short branches take the following times from the mux output to their pins at SS (``skew_slow.tsv`` of
route-release, source, tap input and tap output arrivals).

.. list-table::
   :header-rows: 1

   * - branch
     - delay cells (ps)
     - tap buffer (ps)
     - own tree (ps)
     - lead (ps)
   * - deskew read, PHY 0
     - 50.6 (two cells)
     - 18.4
     - 40.4 to 46.5
     - 68.4 to 74.5
   * - deskew read, PHY 3
     - none
     - 22.9
     - 94.7 to 95.3
     - 64.9 to 65.5
   * - elastic buffer
     - none
     - 22.7
     - 92.7 to 94.1
     - 66.5 to 67.9

The PHY 3 and elastic buffer branches hang on the mux output with no delay cell, so they are limited by
their own tap and tree, which reach the macros furthest from the core mux. Their taps and trees would
have to be 4.5 to 5.1 ps (PHY 3) and 2.1 to 3.5 ps (elastic buffer) faster to reach 70 ps. The PHY 0
branch is limited by its delay cells instead. The second cell was inserted because the branch still came
out more than 82 ps ahead on the wires estimated from the placement. The two cells take 50.6 ps together,
so without one of them the branch would lead by roughly 25 ps more, about 93 to 100 ps on the routed
layout, at the edge of the limit. One cell is too coarse a step here.

Two other ways of hanging the macro clock pins were tried before the branches (run record "First clock
tree", section Macro taps). Taps on the register tree net nearest each pin's target loaded the upper
tree with long branches and scattered the offsets from -143 to +36 ps. Taps restricted to nets within
30 um of the macro found no net early enough for the far deskew macros, because the early tree levels
lie near the north edge. Since then the branch construction has changed only in the names of the tap
buffers and their nets. The 82 ps threshold (the 70 ps plan plus a tolerance of 12 ps), the tap buffer
and the delay cell have kept their first values. A faster branch (larger cells, a higher routing layer
for its trunk) and a finer delay step have not been tried.

The shortfall costs no timing. Every slack of the three branches is positive at both corners. The read
data lose at most 5.1 ps of the planned lead and keep 319.8 ps or more of setup at SS. The paths into
these macros gain what the read data lose, and the smallest of them, 122.7 ps into the elastic buffer at
SS, would be at most 3.5 ps smaller at the full 70 ps. Hold into the macros is met by 18.1 ps or more at
FF. The write branches of all four PHYs also have pins less than 70 ps ahead (62.0 ps at the least), and
hold at their macro pins is met by 17.0 ps or more at FF.

Other limits
^^^^^^^^^^^^

The figures rest on the typical-only macro view with a 10% derate, so they are estimates. They were
measured at SS and FF in functional mode only. The shift mode and the TT corner were not measured branch
by branch.
