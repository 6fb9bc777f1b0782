Route on the placement of 08:57
===============================

The placement of 08:57 kept the scratch netlist on a die of 159 x 207 um (68% utilization). The clock
tree (``flow-cts``, 82 s) met setup by 15.0 ps at SS and hold by 10.0 ps at FF, with 3,606 hold buffers.
Global routing with repair (``flow-grt``, 44 s) finished without GRT-0116, reported no gcell edge short
of free tracks, and met setup by 12.7 ps after inserting 1,772 more hold buffers. Detailed routing was
then started with ``flow-route`` on 4 threads.

Detailed routing
----------------

The router stopped on its own after 12 rounds in 521 s (9.5 min for the whole stage):

::

   [INFO DRT-0199]   Number of violations = 8046.
   [WARNING DRT-9910] 8046 violations are left after 12 rounds; this call does not close the route.
   Violations left: 1541 Metal Spacing on M4, 1059 Short on M6, 912 Lef58EolKeepOut on M4, ...
     56 at ( 31.29 0.05 ) - ( 33.71 1.38 ): more nets than tracks
     56 at ( 33.06 44.64 ) - ( 34.16 46.05 ): more nets than tracks

The violations lie in three narrow columns: 1,765 at x = 32 to 34 um (the pin edge of the bank 1
macros, east side of the first pair channel), 1,888 at x = 62 to 64 um (the pin edge of the bank 2
macros, west side of the second pair channel) and 1,168 at x = 124 um (the pin edge of the elastic
buffer macros); most of the rest lie over the bank 1 macros. The pin edges of banks 0 and 3, which face
the same channels from outside, are nearly clean. The router's routability estimate on the tree
(36 s) names the inner macro corners at the channel mouths as the worst places, for example
(31.9, 59.3) to (36.5, 63.7) um with 1,316 violations among 37 nets, at the lower left corner of the
PHY 2 bank 1 macro.

Three changes were tried and judged; none is kept as a fix:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - wires may leave the tracks near pins (a router option)
     - 8,046 violations, the same sequence
   * - the router's own clean-up after routing
     - 8,148 markers left
   * - hard blockages, 6 um boxes at both ends of every deskew pin edge (32), cells legalized out of them
     - estimate 55,899 violations against 56,797
   * - global route capacity halved on M2 to M6 within 2 um of every macro pin edge
     - estimate 55,838 violations

The crowding comes from the wires that leave each pair channel through its mouths and turn past the
inner macro of the pair, so it is a matter of the channel and mouth geometry, not of router settings.
The plan provides for soft blockages at channel mouths that overflow (Bellis-GMP specification,
section "Floorplan"); these corners are where they are needed.

Timing with router violations left
----------------------------------

Extraction refused the layout (RCX-0577, 2,232 faults of shorts and opens). On the global routes,
``flow-route-report`` gave:

=========  ==========================  ==========================
clock      setup at SS (WNS / TNS)     hold at FF (WNS / TNS)
=========  ==========================  ==========================
clk_core   -33.1 / -129.2 ps           +7.1 / 0 ps
clk_rx0    +308.5 / 0 ps               +5.5 / 0 ps
clk_rx1    +327.0 / 0 ps               +10.4 / 0 ps
clk_rx2    +242.3 / 0 ps               +5.0 / 0 ps
clk_rx3    +273.2 / 0 ps               +12.6 / 0 ps
=========  ==========================  ==========================

The worst setup path runs from ``gen_phy[0].u_deskew_buffer.read_header[0]`` in the first pair channel
to ``u_deskew_reader.lane_block[132]``: an x1 scan flop drives 15.6 fF at a slew of 202 ps, and the next
inverter 9.6 fF at 150 ps. These are wires that the detailed router pushed round the crowded mouths.
The clock figures passed: register skew 17 to 30 ps, insertion delay at most 272 ps at SS, offsets
between -92 and -47 ps at SS. Hold buffers were 2.73% of cell area, SLVT 7.1% of cells, utilization 68.2%.

Before and after
----------------

==========================  ==================  ======================
figure                      first placement     placement of 08:57
==========================  ==================  ======================
utilization                 81.0%               68.2%
global route                fails (GRT-0116)    finishes
setup after global route    not reached         +12.7 ps
router violations           not started         8,046
antenna violations          not reached         0
setup at SS after routing   not reached         -33.1 ps (global routes)
==========================  ==================  ======================

Not run: the finish stage, the GDS and the final DEF, since the route is not clean. The antenna count is
that of the router's own check; ASAP7's technology LEF has no antenna rules, so it says little.
