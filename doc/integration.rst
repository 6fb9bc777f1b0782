Bellis-GMP integration notes
============================

Bellis-GMP is a flat hard block in ASAP7 with 20 register file macros inside it. The chip carries four
instances, one per FlexE group. Each takes the four PHYs of its group from the PCS on the west edge,
answers the ODU framer on the east edge and joins the control ring on the north edge. The south edge has
no pins. What is seen at the ports and in the registers is given in the interface specification, and the
function, clocking and floorplan in the Bellis-GMP specification. These notes give what the chip must
supply, how the instances sit in it and what the hand-off views hold.

Every figure names the layout or run that made it. The figures of the sections Release 3.2, Scan, Spare
cells and Hand-off views are those of release 3.2: its routed layout (run route-3.2, the layout that
``make flow`` builds), its views (``make views``) and the full sign-off run on it (signoff-3.2). The
other sections keep release 2.0's figures (run route-2.0, signoff-2.0) where they are marked so, and the
run records "Release 3.0", "Release 3.1" and "Release 3.2" give the later releases' beside them. The pin places are those of release 1.0 (run
route-release), which every later release keeps.

Release 3.2
-----------

Release 3.2 is a new implementation of the block from the released floorplan, as release 3.1 was, with
one mend of the deskew reader (run record "Release 3.2"). The mend adds no register, but its compare
logic in the four searches grew synthesis by about 440 cells (92,686 against 92,245), half of the 900
spare gates of the whole block, so it was built again rather than wired on spares. For the chip:

* The outline, the pins with their places, layers and order, the macro places and orientation and the
  power grid with its bumps are unchanged, as the frozen check and ``make footprint-check`` found.
* Every view is new and replaces those of release 3.1, and the scan chains hold the same flops in a new
  order (section Scan), so the test program needs new patterns.
* At the specified overhead spacing the PHYs align as in release 3.1. At test spacings below 429 blocks a
  waiting head mark gives way to its PHY's next mark, so a group skew of less than half the spacing
  aligns within two overhead frames of all four PHYs being ready, also after a receive reset of the
  earliest PHY, a change of ``oh_spacing`` or of the PHY map. A skew of about one spacing or more no longer aligns
  there, and flags ``mark_mismatch`` instead of ``skew_alarm`` (specification, section Known limits).
* 96 spare flops and 900 spare gates are placed again (section Spare cells). None is in use.

Release 3.1
-----------

Release 3.1 is a new implementation of the block from the released floorplan, as release 3.0 was, with
three mends of the RTL (run record "Release 3.1"). For the chip:

* The outline, the pins with their places, layers and order, the macro places and orientation and the
  power grid with its bumps are unchanged, as the frozen check and ``make footprint-check`` found.
* Every view is new and replaces those of release 3.0, and the scan chains hold new flops in a new order
  (section Scan), so the test program needs new patterns.
* At the specified overhead spacing the PHYs align as in release 3.0. At test spacings below 221 blocks
  the reader's wait is 40 cycles a round, and a group skew of less than half the spacing aligns after a
  long receive reset of the PHYs in step with the group, without pairing marks of different frames.
  Release 3.2 mends the case of the earliest PHY.
* A realignment during the mapper's per-frame arithmetic sends Cm = 0 at the next frame start, and data
  come one whole ODU frame after the group aligned again, as the interface specification states.
* The deskew overflow bits of ``phy_status`` stay set until a core reset, so a poll no longer misses an
  overflow.
* 96 spare flops and 900 spare gates are placed again (section Spare cells). None is in use.

Release 3.0
-----------

Release 3.0 is a new implementation of the block from the released floorplan, as release 2.0 was: new
synthesis, placement, clock trees, scan chains and routing inside the outline, pins and power grid of
release 1.0 (run record "Release 3.0"). For the chip:

* The outline, the pins with their places, layers and order, the macro places and orientation and the
  power grid with its bumps are unchanged. The sign-off run's frozen check compared the ports, pins, pin
  order and outline with release 1.0's layout and found no change, and ``make footprint-check`` found
  every macro and every grid strap and via of M5 to M9 where release 1.0 has them.
* Every view is new and replaces those of release 2.1: the netlist, the abstract's obstructions, the
  timing models, the parasitics and the scan chains. The chains keep their ports, domains and polarity but
  hold new flops in a new order (section Scan), so the test program needs new patterns.
* The PHYs of a group align at every search, after a reset and after a restart, up to a group skew of 428
  core periods (273.9 ns), against 421.5 (269.8 ns) in release 2.1, and a restart of the search no
  longer loses the frame whose earliest mark was already written. A restart that comes 441 to 446 core
  periods or more after the earliest PHY's overhead reached its port still loses that frame (interface
  specification, section Skew, and the specification's known limits).
* After a realignment the mapper commits Cm = 0 at the next frame start, as the interface specification
  states, and takes up data only after a whole ODU frame that began aligned. A group that aligns in the
  middle of an ODU frame therefore delivers data one frame later than in release 2.x.
* 96 spare flops (64 on the core clock, 8 on each receive clock) join the 900 spare gates (section Spare
  cells).

After the release, resets released together at every offset up to 8 receive cycles and restarts at every
core cycle around the latest PHY's overhead were run on release 3.0's RTL (run record Resets together
and the realignment window). Neither found a fault of the block. Release 3.1 replaces release 3.0's
views, masks and spares.

Release 2.1
-----------

Release 2.1 changes release 2.0's layout in metal alone (run record "Release 2.1: metal-only ECO"). For
the chip:

* The masks below metal are those of release 2.0: every cell, fill and tap cell, clock tree cell and
  macro is where release 2.0 placed it, at its size. The sign-off run's frozen check compared the
  layout with release 2.0's (base layers, clock tree, ports, pins, pin order and outline) and found no
  change. The outline, pins and power grid are unchanged.
* 28 spare cells in five clusters are wired, and 37 nets are rewired and routed again on the signal
  layers, with 28 new ones. The netlist, the GDS, the abstract, the timing models and the parasitics are
  new views, but every port figure of their read-back check equals release 2.0's (section Hand-off
  views). The scan chains are unchanged, so release 2.0's test patterns hold.
* The PHYs of a group align at every search up to a group skew of 421.5 core periods (269.8 ns), against
  409.5 (262.1 ns) in release 2.0, except the frame of a restart of the search that comes after the
  earliest PHY's mark of that frame, which is lost at any skew in both releases (interface
  specification, section Skew).
* 872 spare cells remain (section Spare cells).

Release 2.0
-----------

Release 2.0 is a new implementation of the block from the released floorplan: new synthesis, placement,
clock trees, scan chains and routing, inside the outline, pins and power grid of releases 1.0 and 1.1.
For the chip:

* The outline, the pins with their places, layers and order, the macro places and orientation and the
  power grid with its bumps are unchanged. The sign-off run compared the ports, pins, pin order and
  outline with release 1.0's layout and found no change (its frozen check), and ``make footprint-check``
  found every macro and every grid strap and via of M5 to M9 where release 1.0 has them.
* Every view is new and replaces those of release 1.1: the netlist, the abstract's obstructions, the
  timing models, the parasitics and the scan chains (section Scan). The scan chains keep their ports and
  domains but hold new flops in a new order, so the test program needs new patterns.
* The PHYs of a group align at every search up to a group skew of 409.5 core periods (262.1 ns), against
  403 (257.9 ns) in release 1.1, and up to 428 core periods (273.9 ns) when the reader finds the latest
  PHY's mark at once (interface specification, section Skew, and section Open items below).
* The config unit offers a response word at most every second cycle, as the interface specification
  allows, and ``cfg_out_ready`` reaches one register only. The first overhead after a receive reset
  counts towards lock, as in release 1.1.
* Hold at FF keeps at least 8 ps for the chip in both modes without an ECO. The configuration inputs
  keep 101.4 ps of setup at SS with the budget's port driver, against 3.2 ps in release 1.1, because
  their registers are clocked early instead of taking hold buffers (section Port budgets).
* 900 spare cells stand in 90 clusters, placed by the flow (section Spare cells).

Release 1.1 was a functional ECO on the routed layout of release 1.0, and its views and figures stay with
its commit (cbec756).

Outline and pins
----------------

The die is 159.678 x 206.820 um with its origin at the lower left corner. The core sits 1.08 um inside
every edge, and that margin holds the pins. Signals route on M1 to M7 inside the block, and M8 and M9
carry the power grid, which the chip's grid continues over the block.

Every pin lies on the outline, centred on a routing track of its layer. The tables give each group's
first and last pin and its pitch, in um. Offsets run along the edge from the die origin, in x on the
north edge and in y on the west and east edges (run route-release, unchanged in release 2.0).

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

.. list-table:: Clock latency inside the block, ps (skew report, run route-2.0)
   :header-rows: 1

   * - clock
     - nominal SS
     - nominal FF
     - insertion SS
     - insertion FF
   * - ``clk_core``
     - 275.3
     - 181.5
     - 289.2
     - 191.3
   * - ``clk_rx0``
     - 226.0
     - 145.2
     - 232.7
     - 155.7
   * - ``clk_rx1``
     - 224.5
     - 148.3
     - 238.5
     - 155.9
   * - ``clk_rx2``
     - 264.1
     - 174.7
     - 270.1
     - 183.8
   * - ``clk_rx3``
     - 274.6
     - 184.9
     - 280.6
     - 190.7

The figures are from ``make skew-report`` (``build/skew/skew_table.txt``) in functional mode, with the
constraints' ``BUFx2_ASAP7_75t_R`` driving each clock pin. Without that driver, as in the Liberty models,
the mean arrival came out 1.5 to 2.3 ps lower in the views of route-2.0. The 35 registers of the north
configuration inputs are clocked about 75 ps ahead of the ``clk_core`` mean (skew schedule), and the
chip sees that only through the port budgets. In shift mode ``clk_test`` drives all five trees and
reaches each mux through delay cells, so that the trees arrive together. The skew report does not
measure shift mode. Sign-off gave ``clk_test`` a largest latency of 317.3 ps at SS (run signoff-2.0).

Port budgets
------------

The budgets are those of the interface specification (section Port timing), counted from the mean clock
arrival at the port registers, with minimum input and output delays of 0. Every input drives one
register next to its pin and every output comes from one. The one exception is ``cfg_out_ready``, which
reaches ``cfg_out_valid`` through one gate. The north input registers have no reset (Bellis-GMP
specification, section Config unit). They and ``cfg_out_valid`` are clocked about 75 ps ahead of the
core mean at SS, so that their hold at FF needs no hold buffers, which cost setup in release 1.1.

The margin is the slack that the Liberty model of the block leaves at the worst bit of a group with the
budget applied at the pin, for setup at SS and hold at FF. It comes from the read-back check of the views
(``make views``, ``build/views/check.txt``), on the views of release 2.0 (run route-2.0).

.. list-table:: Port budgets and margins (views of route-2.0)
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
     - 1,081.0 ps (``pcs3_data[127]``)
     - 34.6 ps (``pcs1_data[254]``)
   * - ``odu_req``, ``odu_pos``
     - ``clk_core``
     - 290 ps
     - 
     - 79.4 ps (``odu_pos[8]``)
     - 53.3 ps (``odu_pos[1]``)
   * - ``odu_data``, ``odu_valid``, ``odu_jc``
     - ``clk_core``
     - 
     - 320 ps
     - 156.2 ps (``odu_data[140]``)
     - 36.1 ps (``odu_data[249]``)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last``, ``cfg_out_ready``
     - ``clk_core``
     - 350 ps
     - 
     - 98.7 ps (``cfg_out_ready``)
     - 49.1 ps (``cfg_in_data[12]``)
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_last``, ``cfg_in_ready``
     - ``clk_core``
     - 
     - 350 ps
     - 77.7 ps (``cfg_out_valid``)
     - 37.2 ps (``cfg_out_valid``)
   * - ``scan_in`` / ``scan_out``, in ``shift``
     - ``clk_test``
     - 2.0 ns
     - 2.0 ns
     - none (functional model only)
     - none (functional model only)

The models hold no port drivers. Timed through the routed netlist and its SPEF with the constraints'
``BUFx2_ASAP7_75t_R`` on every input and 5 fF on every output, the same views leave 53.7 ps on the inputs
and 75.8 ps on the outputs for setup at SS, and 26.6 ps and 42.2 ps for hold at FF. The configuration
inputs keep 101.4 ps of setup at SS and 37.7 ps of hold at FF with that driver (release 1.1: 3.2 ps of
setup), and the read-back check holds them to at least 15 ps. A chip driver weaker than that buffer, or
a longer wire to the pin, comes out of the margin.

Resets
------

The five resets (``rst_core_n`` and ``rst_rx0_n`` to ``rst_rx3_n``) are active low and may be asserted
asynchronously. Each is released inside the block through a two-flop synchronizer on its own clock, so
the chip need not synchronize them. Every reset must be held low for at least 41 ns (16 receive cycles,
64 core cycles), alone or together, and they may be released in any order and at any distance. A side
that leaves its reset first is cleared again once its peer's reset level reaches it, and nothing crosses
in between (run reset-together-3.0: the core reset with each receive reset and with all four, released
up to 8 receive cycles apart either way). The clock of a domain must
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
while the receive units keep their lock at the reset spacing. At another spacing the refresh after the
reset brings 20,461, unless ``oh_spacing`` has been written by then, and the units search again until it
is written. A receive reset alone makes that PHY relock and the group
realign. What each reset clears is in the Bellis-GMP specification (section Resets).

Scan
----

The block has full scan with 16 chains, stitched by location after placement. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` and is not inverting. No chain crosses a clock tree, and the ten reset
synchronizer flops and the 96 spare flops are not on the chains.

.. list-table:: Scan chains (run route-3.2)
   :header-rows: 1

   * - chains
     - domain
     - length (flops)
   * - 0 to 7
     - ``clk_core``
     - 1,020 (chains 1, 3 and 6: 1,021)
   * - 8 and 9
     - ``clk_rx0``
     - 1,678 and 1,678
   * - 10 and 11
     - ``clk_rx1``
     - 1,678 and 1,678
   * - 12 and 13
     - ``clk_rx2``
     - 1,678 and 1,678
   * - 14 and 15
     - ``clk_rx3``
     - 1,678 and 1,678

In functional mode ``test_mode``, ``scan_en``, the scan inputs and ``clk_test`` are held at 0. In scan
shift ``test_mode`` and ``scan_en`` are 1, the tester drives ``clk_test`` as the only clock, and the
functional clocks and the resets are held still. The clock muxes then select ``clk_test`` for all five
trees, ``scan_en`` enables every clock gate and ``test_mode`` bypasses the reset synchronizers. The scan
ports, and in shift mode every functional port, are timed against ``clk_test`` with 2.0 ns outside the
block each way.

``scan_en`` reaches every scan flop and clock gate through a buffer tree that the flow builds right after
stitching and keeps out of later repair. Each leaf drives up to 24 pins of consecutive flops of one chain,
each chain region has its own branch, the 512 clock gates have one more, and one root sits at the port. In
route-3.2, as in route-3.1, the tree drives 22,099 pins through 1,086 buffers (21,942 in route-3.0). The
placement flow writes the chain summary (``build/flow/scan_chains.csv``) and the order of every flop on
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

The layout holds 900 spare gates and 96 spare flops for later changes in metal alone. The flow places
them right after global placement, ahead of legalization, timing repair and the clock tree.

The gates stand in 90 clusters spread over the core outside the macros, so that every region of about
26 x 26 um holds some. A cluster holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1 and
one BUFx4f, all LVT, and a TIELOx1 that holds every spare input low. The outputs are open. The cells of
cluster N are named ``spareN_0`` to ``spareN_8`` and ``spareN_tie``, on the tie net ``spareN_low``, and all
of them are dont_touch, so that repair neither sizes nor removes them.

The flops are DFFHQNx1, the kind that the functional registers use, each with D on a tie cell of its own
(``NAME_tie`` on ``NAME_low``) and QN open. 64 are on the core clock (``spare_flop_core_0`` to ``_63``)
and 8 on each receive clock (``spare_flop_rx0_0`` to ``spare_flop_rx3_7``). Each domain's registers are
split into as many parts as it has spare flops, and each flop stands among the registers of its part, so
that core flops lie with the core logic and receive flops in their PHY's band. Their clock pins join the
domain's clock before the tree is built, so the tree builder balances them with the domain's registers
and they count in its skew and insertion figures (skew schedule). They are dont_touch from the tree
stage on.

The number and kinds follow from the register fixes that a metal change might need. A fix of the deskew
reader's search or wait per PHY takes up to eight bits of state for each of the four PHYs (a counter of
the wait or a flag of the window, as the candidates of release 2.1 did), 32 core flops beside the
reader; a fix of the packer's gearbox count or its issue limit takes up to 16. The 64 core flops cover
one of each with room for their pipeline. A fix in a receive unit (a lock or CRC counter bit, a held
flag) takes a few bits per PHY, which the 8 flops of each band cover. A larger change, such as the
search of release 3.0 with about 40 new registers per PHY, the 157 registers of release 3.1's mends or
the compare logic of release 3.2's, needs a new implementation. The flops have no
reset: a fix that needs one takes it through a spare gate from the domain's synchronized reset.

The spare flops are not on the scan chains. A spare flop with D tied and QN open holds nothing that a
chain could test until a change uses it, and a chain through it would need its D on a scan mux that the
change would then have to break. The scan shift simulation (``make scan-check``) covers the 16 chains,
which hold every functional register but the reset synchronizers, and not the spare flops. A change that
uses a spare flop leaves it outside the chains, and its logic stays untested by scan.

A change takes a spare's inputs off its tie net and wires its output in metal only. The place of every
spare in route-3.2 (in um from the die origin, with the cluster's centre and spread for the gates and the
domain for the flops) is in ``doc/spare_places.csv``, which ``make spare-places`` writes from the final
DEF, with a picture of the layout with the spares marked. Its last column gives, from an ECO's DEF where
one has been built, what each spare computes. Release 3.2 uses none, and all 900 spare gates and 96
spare flops remain.

The ECO stage (``make eco``) maps a register of a change onto the nearest free spare flop whose clock
pin lies on the register's own tree, and leaves that clock net as it is. A trial with one register in the
``clk_rx0`` domain on release 3.0's layout (``make eco-trial`` at e676c5d, run record Resets together and
the realignment window) added, moved and resized no cell, and the flop's clock arrived within 1.2 ps of
its neighbour's at SS and FF. Its bind names gates of release 3.0's netlist, so it does not run on
the layouts of releases 3.1 and 3.2.

.. image:: ../runs/img/bellis_gmp_spares.png
   :width: 300
   :alt: spare clusters and spare flops over the placed cells, macros in grey

Hand-off views
--------------

``make views`` builds the views into ``build/views/`` from the flow's final layout in ``build/flow/``
(``VIEWS_FLOW_DIR`` names another, such as an ECO's). It never rebuilds the layout and fails when the
layout is missing. Each Liberty and SPEF
corner is written in a session of its own with only that corner's libraries loaded. The target ends with
a read-back check (``build/views/check.txt``), which compares the LEF pins with ``doc/pin_order.csv``, the
model arcs with the port budgets, and the slack of the netlist with its SPEF with the layout's own.
It also holds the configuration inputs to at least 15 ps of setup at SS with the budget's port driver.
``make views-check`` runs the check alone on built views, and ``make views-check-bad`` shows it failing
on two swapped pins, an arc on the wrong clock, a cut-off model and a 1,000 ps bar on the configuration
inputs.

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

On the views of release 3.2 (run views-3.2, from route-3.2) every check passed. The LEF holds 1,490
signal pins in the order, side and layer of its pin order file, and each model holds 1,110 setup, 1,105
hold and 712 clock-to-output arcs, as in release 3.1. The worst setup slack at SS is 23.20 ps from the
views against 23.30 ps from the layout's own report, and the worst hold slack at FF 13.89 ps against
14.00 ps. Both are the flow's own timing of the layout. The configuration inputs keep 90.8 ps of setup
at SS with the budget's port driver (96.6 ps in release 3.1) and 35.6 ps of hold at FF. The worst port
input at FF keeps 32.7 ps of hold from the models and 25.4 ps from the netlist with the port drivers, and
the worst output 33.9 and 42.6 ps.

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

The full sign-off run on the layout of release 3.2 (signoff-3.2) passed every check, frozen and equiv
among them, and the project's own scripts pass, among them the scan shift through all 16 chains on the
final netlist. These items of the specification's function stay open in ``signoff/pending``:

* A calendar switch is held at every phase of the framer's frame only when its step of Cm,
  ``L x 33 x dE / 2560`` words for a change of ``dE`` slots and a frame of ``L`` core cycles, is at most
  38 words up and 20 words down. That is 6 slots up and 3 down at the highest framer rate (``L`` = 478),
  and no switch from ``L`` = 2,948 (interface specification, section Calendar switch, and Bellis-GMP
  specification, section Calendar switch). A larger switch is carried without loss while the deskew
  buffers hold the excess, but its Cm may take longer than two frames to settle, and a downward one can
  underflow the elastic buffer.
* The PHYs of a group align at every search, after a reset and after a restart, while their group skew
  stays within 428 core periods (273.9 ns), although each deskew buffer holds 512 blocks (328 ns). A
  restart that comes 441 to 446 core periods or more after the earliest PHY's overhead reached its port
  loses that frame without ``skew_alarm``, and the group then aligns at the next frame (interface
  specification, section Skew). The PCS and the line must keep the skew of a group inside 273.9 ns,
  marker gaps included, for alignment at every search.
