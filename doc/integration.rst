Bellis-GMP integration notes
============================

Bellis-GMP is a flat hard block in ASAP7 with 20 register file macros inside it. The chip carries four
instances, one per FlexE group. Each takes the four PHYs of its group from the PCS on the west edge,
answers the ODU framer on the east edge and joins the control ring on the north edge. The south edge has
no pins. What is seen at the ports and in the registers is given in the interface specification, and the
function, clocking and floorplan in the Bellis-GMP specification. These notes give what the chip must
supply, how the instances sit in it and what the hand-off views hold.

Every figure names the layout or run that made it. The pin places, clock figures and scan chains come
from run route-release, the routed layout of commit 4d0954a built from a clean checkout by ``make
signoff``, and hold for release 1.1 unchanged. Port margins come from the views of release 1.1 (``make
views``), and power, IR drop and the shift-mode latency from the full sign-off runs, signoff-release
(run record "Release 1.0") and signoff-1.1 (runs/eco.rst).

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0 (runs/eco.rst). For the chip:

* The outline, pins and their order, the power grid and bumps, the macros, the clock trees and the place
  of every cell of release 1.0 that the ECO kept are unchanged, and so are the scan chains and their order. The frozen
  check of sign-off compared them with release 1.0's DEF and passed.
* A receive unit now counts the first overhead after its receive reset towards lock (interface
  specification, section Frame and multiframe). Nothing else at the ports changes function.
* 1,213 cells replace 511 in the next-state logic of the four receive units, 900 spare cells stand in
  the core (section Spare cells), and the post-route repair added 4,530 hold buffers for a hold margin
  of at least 8 ps at FF in both modes, against 3.8 ps in release 1.0: 13.4 ps in functional mode and
  11.8 ps in shift mode in signoff-1.1. The setup slack at SS fell from +22.1 ps to +4.8 ps, set by the
  configuration inputs (section Port budgets).
* The views are built again from the ECO's layout. The port margins below are those of release 1.1.

Outline and pins
----------------

The die is 159.678 x 206.820 um with its origin at the lower left corner. The core sits 1.08 um inside
every edge, and that margin holds the pins. Signals route on M1 to M7 inside the block, and M8 and M9
carry the power grid, which the chip's grid continues over the block.

Every pin lies on the outline, centred on a routing track of its layer. The tables give each group's
first and last pin and its pitch, in um. Offsets run along the edge from the die origin, in x on the
north edge and in y on the west and east edges (run route-release).

The west edge holds one band per PHY, PHY 0 in the north, each centred on its receive unit's band of the
core. A band runs south from ``pcsN_valid`` through ``pcsN_data[0]`` to ``pcsN_data[263]``. The valid pin
and the odd data bits are on M4 and the even data bits on M6. Each pin is set on the nearest track of its
own layer, so neighbours lie 0.108 to 0.180 um apart around the nominal 0.144 um.

.. list-table:: West edge
   :header-rows: 1

   * - ports
     - layer
     - first (um)
     - last (um)
     - pitch (um)
   * - ``pcs0_valid``, ``pcs0_data[0]`` to ``[263]``
     - M4, M6
     - 199.164
     - 161.148
     - 0.144
   * - ``pcs1_valid``, ``pcs1_data[0]`` to ``[263]``
     - M4, M6
     - 147.996
     - 109.980
     - 0.144
   * - ``pcs2_valid``, ``pcs2_data[0]`` to ``[263]``
     - M4, M6
     - 96.828
     - 58.812
     - 0.144
   * - ``pcs3_valid``, ``pcs3_data[0]`` to ``[263]``
     - M4, M6
     - 45.660
     - 7.644
     - 0.144

The east edge holds the framer port as one run centred on the core, from the north. The pins alternate
between M4 and M6 from ``odu_req`` on M4, which puts the even bits of ``odu_pos`` and the odd bits of
``odu_jc`` and ``odu_data`` on M6. Set on their tracks, neighbours lie 0.444 to 0.516 um apart around the
nominal 0.48 um.

.. list-table:: East edge
   :header-rows: 1

   * - ports
     - layer
     - first (um)
     - last (um)
     - pitch (um)
   * - ``odu_req``
     - M4
     - 178.764
     - 
     - 
   * - ``odu_pos[0]`` to ``[8]``
     - M4, M6
     - 178.320
     - 174.480
     - 0.48
   * - ``odu_valid``
     - M4
     - 173.964
     - 
     - 
   * - ``odu_jc[47]`` to ``[0]``
     - M4, M6
     - 173.520
     - 150.924
     - 0.48
   * - ``odu_data[255]`` to ``[0]``
     - M4, M6
     - 150.480
     - 28.044
     - 0.48

The north edge is all M5. The receive clocks and resets sit at the west end, above the PHY bands. The
core clock, reset and test pins sit in the middle with the configuration input to their west and the
configuration output to their east, 1.92 um from them on either side.

.. list-table:: North edge
   :header-rows: 1

   * - ports
     - layer
     - first (um)
     - last (um)
     - pitch (um)
   * - ``clk_rx0``, ``rst_rx0_n`` to ``clk_rx3``, ``rst_rx3_n``
     - M5
     - 3.084
     - 15.564
     - 0.96 within a pair, 3.84 from pair to pair
   * - ``cfg_in_data[0]`` to ``[31]``, ``cfg_in_valid``, ``cfg_in_last``, ``cfg_in_ready``
     - M5
     - 57.948
     - 71.004
     - 0.384
   * - ``clk_core``, ``rst_core_n``, ``clk_test``, ``test_mode``, ``scan_en``
     - M5
     - 72.924
     - 74.460
     - 0.384
   * - ``scan_in[0]`` to ``[15]``
     - M5
     - 74.844
     - 80.604
     - 0.384
   * - ``scan_out[0]`` to ``[15]``
     - M5
     - 80.988
     - 86.748
     - 0.384
   * - ``cfg_out_ready``, ``cfg_out_valid``, ``cfg_out_last``, ``cfg_out_data[0]`` to ``[31]``
     - M5
     - 88.668
     - 101.724
     - 0.384

Every pin is in ``doc/pin_order.csv``, which the pin placement script writes from the database of the
layout. It lists the 1,490 pins (1,060 west, 315 east and 115 north) after one comment line, with the
columns ``port``, ``edge``, ``layer``, ``x_um`` and ``y_um`` (pin centre from the die origin). The north
pins come first from west to east, then the west pins from north to south, then the east pins from north
to south. The read-back check of the views compares the LEF abstract with this file pin by pin.

PCS and framer conventions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The PCS connects PHY N of the group to ``pcsN_*``, with the PHYs in order from the north. The block of
the word that comes first in time is block 0 in the low bits, and the PCS removes the alignment markers
and marks their cycles with ``pcsN_valid`` low (interface specification, section PCS word). The PHY order
within the group calendar is set by the ``phy_map`` register, so the chip may wire any PHY to any port as
long as the register names it. The framer asks for one payload word at a time and takes the answer six
cycles later, and it sends the JC bytes of frame ``t`` during frame ``t`` (interface specification,
section Framer port). The control ring must hold an offered word until it is taken.

Placing the instances
---------------------

The block is delivered for unmirrored placement (R0), and the abstract declares no symmetry. Its pins
sit on the kit's tracks from the block origin (M4 and M5 at 0.012 um plus multiples of 0.048 um, M6 at
0.016 um plus multiples of 0.064 um). Mirrored about the horizontal axis, the west and east pins cannot
lie on the M4 and the M6 tracks at once, so that mirror is never allowed. Mirrored about the vertical
axis, the north pins can lie on the M5 tracks, but the M9 straps then fall 8 nm off the phase of an
unmirrored instance, so one chip grid cannot serve both. That mirror is possible only for all four
instances together, with the PCS on the east edge and an abstract that declares the symmetry. The rest
of these notes assume R0.

The M8 straps run east to west and the M9 straps north to south, 2.0 um wide with VSS and VDD alternating
3.0 um apart, so each rail repeats every 6.0 um. Measured from the block origin, in y on M8 and in x on
M9, the first VSS strap spans 1.08 to 3.08 um and the first VDD strap 4.08 to 6.08 um. The chip's grid
must run over the block on exactly these straps. The abstract gives them as VDD and VSS pins on M8 and M9
and leaves both layers open for the chip's straps to land on them.

An instance origin therefore lies on a multiple of 0.048 um in x and 0.192 um in y from the chip's track
origin, which keeps the pins on the tracks, and at the phase of the chip's 6.0 um grid that lays the
block's straps on the chip's. The die is not a multiple of 6.0 um, so abutted instances would break the
grid. Instances side by side step by a multiple of 6.0 um (162.0 um at the least, 2.322 um apart), and
instances stacked north to south by a multiple of 24.0 um (216.0 um at the least, 9.18 um apart), which
keeps both the grid and the M4 and M6 tracks. Side by side, the west pins of one instance face the east
pins of the next, so that channel will be wider than the smallest step.

The outline is the keep-out. The abstract obstructs M1 to M7 and the threshold-voltage layers over the
whole outline, so no chip cell or wire enters the block, and the chip routes only its M8 and M9 grid over
it. The block's own cells stop at the core, 1.08 um inside the outline, and its rows end in tap cells, so
the block needs no halo of its own. Chip rows that end at the outline need their tap cells as at any
macro, and a halo of 0.54 um (two rows), as the block keeps around its own macros, leaves room for them.

Clocks
------

.. list-table:: Clocks to supply
   :header-rows: 1

   * - pin
     - frequency
     - source and tolerance
   * - ``clk_core``
     - 1.5625 GHz (640 ps)
     - line-card PLL. The group may lie anywhere within +/-100 ppm of it.
   * - ``clk_rx0`` to ``clk_rx3``
     - 390.625 MHz, constrained at 2.5597 ns
     - recovered per PHY by the PCS, +/-100 ppm, asynchronous to the core and to each other. The four
       PHYs of a group must be frequency-locked at the far end.
   * - ``clk_test``
     - 200 MHz (5.0 ns)
     - tester clock for scan shift. It must be held at 0 in functional mode.

Each clock enters at its own north pin and drives one tree inside the block through a clock mux. The
chip's trees balance each clock pin to the block's nominal latency, the mean clock arrival at its
registers, because the port budgets count from it. The insertion delay is the latest arrival at a
register or macro clock pin, the macros' early clock included (skew schedule).

.. list-table:: Clock latency inside the block, ps (skew report, run route-release)
   :header-rows: 1

   * - clock
     - nominal SS
     - nominal FF
     - insertion SS
     - insertion FF
   * - ``clk_core``
     - 254.3
     - 165.7
     - 261.7
     - 171.9
   * - ``clk_rx0``
     - 214.5
     - 137.6
     - 229.5
     - 148.5
   * - ``clk_rx1``
     - 232.1
     - 152.6
     - 237.7
     - 157.5
   * - ``clk_rx2``
     - 249.7
     - 163.5
     - 260.0
     - 171.6
   * - ``clk_rx3``
     - 269.7
     - 180.2
     - 276.0
     - 187.3

The figures are from ``make skew-report`` (``build/skew/skew_table.txt``) in functional mode, with the
constraints' ``BUFx2_ASAP7_75t_R`` driving each clock pin. Without that driver, as in the Liberty models,
the mean arrival came out 1 to 2 ps lower in the views of route-release. In shift mode ``clk_test`` drives
all five trees and reaches each mux through delay cells, so that the trees arrive together. The skew
report does not measure shift mode. Sign-off gave ``clk_test`` a largest latency of 318.9 ps at SS (run
signoff-release).

Port budgets
------------

The budgets are those of the interface specification (section Port timing), counted from the mean clock
arrival at the port registers, with minimum input and output delays of 0. Every input drives one
register next to its pin and every output comes from one. The one exception is ``cfg_out_ready``, which
also enables the north output registers through one gate. The north input registers have no reset
(Bellis-GMP specification, section Config unit).

The margin is the slack that the Liberty model of the block leaves at the worst bit of a group with the
budget applied at the pin, for setup at SS and hold at FF. It comes from the read-back check of the views
(``make views``, ``build/views/check.txt``), on the views of release 1.1 (run eco-1.1).

.. list-table:: Port budgets and margins (views of eco-1.1)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - setup margin, SS
     - hold margin, FF
   * - ``pcsN_data``, ``pcsN_valid``
     - ``clk_rxN``
     - 1.15 ns
     - 
     - 1,058.3 ps (``pcs3_data[75]``)
     - 32.9 ps (``pcs0_data[118]``)
   * - ``odu_req``, ``odu_pos``
     - ``clk_core``
     - 290 ps
     - 
     - 89.7 ps (``odu_pos[8]``)
     - 55.2 ps (``odu_pos[0]``)
   * - ``odu_data``, ``odu_valid``, ``odu_jc``
     - ``clk_core``
     - 
     - 320 ps
     - 110.2 ps (``odu_data[186]``)
     - 36.5 ps (``odu_data[237]``)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last``, ``cfg_out_ready``
     - ``clk_core``
     - 350 ps
     - 
     - 29.9 ps (``cfg_in_data[31]``)
     - 42.5 ps (``cfg_in_last``)
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_last``, ``cfg_in_ready``
     - ``clk_core``
     - 
     - 350 ps
     - 102.5 ps (``cfg_in_ready``)
     - 39.6 ps (``cfg_out_data[2]``)
   * - ``scan_in`` / ``scan_out``, in ``shift``
     - ``clk_test``
     - 2.0 ns
     - 2.0 ns
     - none (functional model only)
     - none (functional model only)

The models hold no port drivers. Timed through the routed netlist and its SPEF with the constraints'
``BUFx2_ASAP7_75t_R`` on every input and 5 fF on every output, the same views leave 3.2 ps on the inputs
and 103.2 ps on the outputs for setup at SS, and 28.1 ps and 43.5 ps for hold at FF. A chip driver weaker
than that buffer, or a longer wire to the pin, comes out of the margin. The input figure is that of the
configuration inputs, whose hold buffers release 1.1 raised for the chip's hold margin (release 1.0:
20.2 ps), so the north edge's drivers must be at least as strong as that buffer and sit close to the
pins.

Resets
------

The five resets (``rst_core_n`` and ``rst_rx0_n`` to ``rst_rx3_n``) are active low and may be asserted
asynchronously. Each is released inside the block through a two-flop synchronizer on its own clock, so
the chip need not synchronize them. Every reset must be held low for at least 41 ns (16 receive cycles,
64 core cycles), alone or together, and they may be released in any order. The clock of a domain must
run while its reset is low, so that the reset reaches every register (Bellis-GMP specification, sections
Resets and Minimum reset length).

The chip brings a group up as follows:

#. Run ``clk_core`` and the four receive clocks, and hold ``test_mode``, ``scan_en``, ``scan_in`` and
   ``clk_test`` at 0.
#. Hold all five resets low for at least 41 ns, then release them.
#. A reset ends inside the block two or three rising edges of its clock after its pin rises. From the
   fourth ``clk_core`` edge after ``rst_core_n`` rises every framer request is answered, with stuff words
   until the group starts, and ``cfg_in_ready`` rises one cycle after the core reset ends inside
   (interface specification, section Resets at the ports).
#. Write ``phy_map`` and ``phy_number``, and ``oh_spacing`` and ``fill_target`` where they differ from
   their reset values, before the group aligns. A later change of ``phy_map`` makes the group realign.
#. Each PHY locks to its overhead and becomes ready, the group aligns and measures a frame, and data
   flows from the frame after the first commit of Cm (interface specification, sections Frame and
   multiframe, and Start and realignment).

A core reset alone returns every register to its reset value, so the settings must be written again,
while the receive units keep their lock. A receive reset alone makes that PHY relock and the group
realign. What each reset clears is in the Bellis-GMP specification (section Resets).

Scan
----

The block has full scan with 16 chains, stitched by location after placement. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` and is not inverting. No chain crosses a clock tree, and the ten reset
synchronizer flops are not on the chains.

.. list-table:: Scan chains (run route-release)
   :header-rows: 1

   * - chains
     - domain
     - length (flops)
   * - 0 to 7
     - ``clk_core``
     - 976, except chain 0 with 977 and chain 1 with 975
   * - 8 and 9
     - ``clk_rx0``
     - 1,710 and 1,709
   * - 10 and 11
     - ``clk_rx1``
     - 1,710 and 1,709
   * - 12 and 13
     - ``clk_rx2``
     - 1,710 and 1,709
   * - 14 and 15
     - ``clk_rx3``
     - 1,710 and 1,709

In functional mode ``test_mode``, ``scan_en``, the scan inputs and ``clk_test`` are held at 0. In scan
shift ``test_mode`` and ``scan_en`` are 1, the tester drives ``clk_test`` as the only clock, and the
functional clocks and the resets are held still. The clock muxes then select ``clk_test`` for all five
trees, ``scan_en`` enables every clock gate and ``test_mode`` bypasses the reset synchronizers. The scan
ports, and in shift mode every functional port, are timed against ``clk_test`` with 2.0 ns outside the
block each way.

``scan_en`` reaches every scan flop and clock gate through a buffer tree that the flow builds right
after stitching and keeps out of later repair. Each leaf drives up to 24 pins of consecutive flops of one
chain, each chain region has its own branch, the 512 clock gates have one more, and one root sits at the
port. In route-release the tree drives 21,996 pins through 1,086 buffers. The placement flow writes the chain summary (``build/flow/scan_chains.csv``) and the order of every flop on
its chain (``build/flow/scan_chain_order.csv``) for the test program.

Power grid, IR drop and power
-----------------------------

The block has one supply pair, VDD and VSS, with its supply pins on the M8 and M9 straps.

.. list-table:: Power straps
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - row
   * - M5
     - vertical, and across every macro's M4 supply pins
     - 0.12
     - 5.4 (2.7 over the macros)
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - chip grid, horizontal
     - 2.0
     - 6.0
   * - M9
     - chip grid, vertical
     - 2.0
     - 6.0

Sign-off feeds each rail at bump sites on M9. Each bump is modelled as its pad, 16 um square, with
source points on the M9 straps of its rail under the pad. The bumps of each rail lie 50 um apart in x
and y, the VDD lattice centred on the block and the VSS lattice offset from it by 25 um in both, which
puts 15 VDD and 16 VSS bumps over the block. The points are in ``signoff/bellis_gmp.power.toml``,
generated by ``scripts/bump_sources.py`` from the floorplan. The chip's bump plan should keep at least
this density over every instance.

The specification's limit of 3% of the supply per rail covers the whole path from the chip's supply to
every cell. Sign-off measures the block from the bump sources down, and the drops of the chip's grid and
of the block add. The block takes at most 2.2% of the supply per rail (15.4 mV of 0.7 V), and the chip's
grid and package ahead of the bumps are left at least 0.8% (5.6 mV) per rail (Bellis-GMP specification,
section Power grid).

.. list-table:: Static IR drop and power (run signoff-release)
   :header-rows: 1

   * - figure
     - value
   * - static IR drop of the block from the bump sources
     - 1.96% on VSS (13.7 mV of 0.7 V), 1.84% on VDD (12.9 mV)
   * - power of the block, estimate
     - 197.4 mW
   * - of which the 20 macros, estimate
     - 156.8 mW
   * - of which standard cells and wires
     - 40.6 mW

The macro figure rests on the macro's typical-only Liberty view and on the 1.8 mW a macro of the
specification's budget, so the power and the drop are estimates. Four instances draw about 0.8 W. On
both rails the worst drop lies at the bank 2 macro of the elastic buffer (x 128.4 um, y 81.4 to 81.7 um), where the macro current enters at
its pins (run signoff-release).

Spare cells
-----------

The layout of release 1.1 holds 900 spare cells for later changes in metal alone. They stand in 90
clusters spread over the core outside the macros, 3 um clear of them, so that every region of about 26 x
26 um holds 3 to 10 clusters. A cluster holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1 and one
BUFx4f, all LVT, and a TIELOx1 that holds every spare input low. The outputs are open. The cells of
cluster N are named ``spareN_0`` to ``spareN_8`` and ``spareN_tie``, on the tie net ``spareN_low``, and
all of them are dont_touch, so that repair neither sizes nor removes them. A change takes a spare's
inputs off its tie net and wires its output in metal only. There are no spare flops, because a flop off
the clock trees would be an unclocked register at sign-off, and a scan flop off the chains would fail
the scan check.

Hand-off views
--------------

``make views`` builds the views into ``build/views/`` from the final layout that ``make flow`` leaves in
``build/flow/``. It never rebuilds the layout and fails when the layout is missing. Each Liberty and SPEF
corner is written in a session of its own with only that corner's libraries loaded. The target ends with
a read-back check (``build/views/check.txt``), which compares the LEF pins with ``doc/pin_order.csv``, the
model arcs with the port budgets, and the slack of the netlist with its SPEF with the layout's own.
``make views-check`` runs the check alone on built views, and ``make views-check-bad`` shows it failing
on two swapped pins, an arc on the wrong clock and a cut-off model.

.. list-table:: Views (``build/views/``)
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``bellis_gmp.gds``
     - the flow's merged GDS
   * - LEF abstract
     - ``bellis_gmp.lef``
     - pins as placed, VDD and VSS on M8 and M9, M1 to M7 obstructed, M8 and M9 open
   * - netlists
     - ``bellis_gmp.v``, ``bellis_gmp_physical.v``
     - routed netlist without fill, taps and decaps, and with them and their supply pins
   * - timing models
     - ``bellis_gmp_ss.lib``, ``bellis_gmp_ff.lib``
     - functional mode at SS and FF, without port drivers
   * - parasitics
     - ``bellis_gmp_ss.spef``, ``bellis_gmp_ff.spef``
     - extracted from the routed wires, one session a corner
   * - constraints
     - ``bellis_gmp_func.sdc``, ``bellis_gmp_shift.sdc``
     - both modes, written from the final database after reading each mode's constraints
   * - database
     - ``bellis_gmp.odb``, ``bellis_gmp.def``
     - copies of the final layout

On the views of release 1.1 (eco-1.1) every check passed. The LEF holds 1,490 signal pins in the order,
side and layer of its pin order file, and each model holds 1,110 setup, 1,105 hold and 712
clock-to-output arcs. The worst setup slack at SS is 0.25 ps from the views against 0.30 ps from the
layout's own report, and the worst hold slack at FF 15.07 ps against 15.00 ps. Both are the repair's
own timing of the layout, which reads setup some 4 ps lower and hold up to 4.5 ps higher than sign-off
(runs/eco.rst).

The views cannot express the following:

* The models are of the functional mode only. ``clk_test``, ``scan_en``, ``scan_in`` and ``test_mode``
  have no arcs, and ``scan_out`` has only an arc from a functional clock. Shift timing at the chip level
  needs the netlist, its SPEF and ``bellis_gmp_shift.sdc``.
* There is no fast RC corner. The kit has one RCX rule set, so the SS and FF parasitics are one
  extraction (net totals agree within 0.0005%) and only the cell libraries differ. There is no TT model.
* The models hold no port drivers. The chip's timer adds its own drivers and loads, where the budgets
  assume a ``BUFx2_ASAP7_75t_R`` and 5 fF (section Port budgets).
* The macro has a typical-only Liberty view, derated 10%, so every figure through a macro is an
  estimate, in the models too.

Open items
----------

The full sign-off run on the layout of release 1.1 (signoff-1.1) passed every check, frozen and
equivalence among them, and the project's own scripts pass, among them the scan shift through all 16
chains on the final netlist. These items of the specification's function stay open in
``signoff/pending``:

* A calendar switch is held at every phase of the framer's frame only when its step of Cm,
  ``L x 33 x dE / 2560`` words for a change of ``dE`` slots and a frame of ``L`` core cycles, is at most
  38 words up and 20 words down. That is 6 slots up and 3 down at the highest framer rate (``L`` = 478),
  and no switch from ``L`` = 2,948 (interface specification, section Calendar switch, and Bellis-GMP
  specification, section Calendar switch). A larger switch is carried without loss while the deskew
  buffers hold the excess, but its Cm may take longer than two frames to settle, and a downward one can
  underflow the elastic buffer.
* The PHYs of a group align at every search only while their skew stays within 403 core periods
  (257.9 ns), although each deskew buffer holds 512 blocks (328 ns). A skew of 404 to 424 periods can
  raise ``skew_alarm`` before it aligns, and 425 or more never aligns (interface specification, section
  Skew). The PCS and the line must keep the skew of a group inside 257.9 ns.

The overhead block that reaches a PHY within about ten receive edges after its receive reset, which
release 1.0 took without counting it towards lock, counts in release 1.1.
