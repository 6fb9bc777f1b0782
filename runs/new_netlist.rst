Clock tree and global route on the new netlist
==============================================

The synthesized netlist of 09:18 replaced the scratch one. Two placements of it, at 09:18 and 09:26,
were taken through ``flow-cts`` and ``flow-grt`` on 4 threads. Both keep the floorplan of 08:57
(die 159 x 207 um). Global routing fails on both, so detailed routing was not started. The placement of 10:02 (netlist of
10:00, same floorplan) gave the same result: setup +14.0 ps and hold +10.2 ps after the clock tree
stage's repair (stage log), 5,289 hold buffers, and a failed global route with 5,248 nets across
x = 33.6 um for 3,754 tracks and 32,668 tracks of overflow.

Clock tree
----------

The schedule and the repair behave as on the scratch netlist. Figures are from the layout report at the
end of the clock tree stage, with wires estimated from the placement.

========================  ========================  ========================
figure                    placement of 09:18        placement of 09:26
========================  ========================  ========================
stage time                71 s                      69 s
setup WNS / TNS at SS     +18.3 / 0 ps              +14.5 / 0 ps
hold WNS / TNS at FF      +6.7 / 0 ps               +8.3 / 0 ps
hold buffers inserted     4,241                     5,295
hold buffer area share    2.14%                     2.64%
SLVT share of cells       4.87%                     2.92%
utilization               68.5%                     68.6%
largest register skew     19.4 ps (clk_rx1, SS)     24.9 ps (clk_rx2, SS)
largest insertion delay   281.0 ps (clk_core, SS)   274.8 ps (clk_rx3, SS)
offsets at SS             -84 to -50 ps             -82 to -49 ps
offsets at FF             -62 to -32 ps             -55 to -25 ps
========================  ========================  ========================

Every clock figure is inside its limit at both corners (skew 60 ps, offset +/-100 ps, insertion
380 ps). The slack of each scheduled path is in the Bellis-GMP skew schedule. Utilization misses the
66% of the floorplan target on both placements, which the area check reports as a failure.

The hold buffers were not located on these placements. On the routed placement of 08:57, 3,598 of the
5,378 hold buffers lay within 32 um of the west edge, on the receive inputs. Their minimum input delay is
0 against the mean clock arrival, so the 5% derates on the reference and the capture clock paths alone
call for padding there; that reading is not checked against the paths.

Shift mode
----------

The flow repairs with the functional constraints, where ``scan_en`` and ``test_mode`` are held at 0.
The clock tree of the placement of 09:26 was therefore timed once by hand in shift mode
(``ROUTE_SDC=constraints/shift.sdc``, wires estimated from the placement). ``clk_test`` reaches all five
trees through their muxes, at 353.5 ps at most at SS (limit 380 ps). Within each tree the registers
spread by 10 to 25 ps, as in the functional mode; across the trees the spread is 68.7 ps at SS, which
the clock check, judging ``clk_test`` as one domain, reports as a failure.

Hold at FF fails in shift mode at 1,351 endpoints, worst -97.0 ps, total -28,849 ps:

=====================================  ==========  ==========================================
endpoint pin                           endpoints   worst case
=====================================  ==========  ==========================================
``D`` of a scan flop                   1,329       core register to a receive synchronizer
``SI`` of the first flop of a chain    14          -53.0 ps from ``scan_in[13]``
``RESETN`` of a reset synchronizer     8           -97.0 ps removal at ``gen_phy[3]``
=====================================  ==========  ==========================================

The ``D`` endpoints are paths between trees, which the functional constraints leave without a hold
check and which the scan flops do not capture while ``scan_en`` is high; the ``SI`` endpoints are real
shift paths from the scan input ports, which the functional constraints do not time. Both need the
shift-mode constraints or the scan ports to be seen by the repair, which has not been done.

Global route
------------

::

   [WARNING GRT-1285] 5145 nets must cross the edge of the area from (0.0, 0.0) to (33.6, 206.6) um,
   but at these settings the router counts 3773 tracks across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (33.1, 11.4) (35.3, 13.7) um: 149% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.

The placement of 09:18 gave 5,165 nets for 3,786 tracks and 27,079 tracks of overflow; that of 09:26
5,145 nets for 3,773 tracks and 27,629 tracks. M6, the only horizontal layer over the macros, carries
more than half of the overflow. The cause is the one found on the first placement (run record "Global
route on the first placement"): the bank 0 and bank 1 deskew columns at x = 14 and 33 um leave too few
horizontal tracks for the wires between the west receive logic and the middle of the block. The
placement of 08:57, with the scratch netlist on the same floorplan, routed globally without that
warning and still left 8,046 router violations at the inner macro edges of the pair channels (run record
"Route on the placement of 08:57"). The floorplan therefore needs more room at that line.

==========================  ==================  ==================  ==================  ==================
figure                      08:38 (scratch)     08:57 (scratch)     09:18               09:26
==========================  ==================  ==================  ==================  ==================
nets across x = 33.6 um     4,567               no warning          5,165               5,145
tracks across it            3,158               no warning          3,786               3,773
global route                fails               finishes            fails               fails
router violations           not started         8,046               not started         not started
==========================  ==================  ==================  ==================  ==================

Lowering the global routing adjustment from 0.25 to 0.10 on M2 to M7 (placement of 09:26) raised the
tracks across the cut from 3,773 to 4,772, still 373 short of the 5,145 nets, and the global route
failed again with 3,744 tracks of overflow. Even where it passed, the detailed router would have no
spare tracks at the line where the placement of 08:57 already left its violations, so router settings
are not a fix.

One floorplan trial was run in a scratch folder, with the placement flow unchanged: the bank 0 and
bank 1 macros of every band and their channel moved 9.72 um west (bank 0 at x = 4.32 um), so that no
logic is placed west of the first pair. Global routing failed worse, with 6,073 nets across the bank 1
column for 4,037 tracks and 42,621 tracks of overflow (197% at (23.9, 70.7) um). Each first pair channel
holds 560 registers whose data comes from, or goes to, the logic east of the bank 1 macro, and the
receive inputs cross that column as well, so moving the column does not lower its traffic. The trial is
not kept. What the floorplan needs is more horizontal track past the west macro column: wider gaps
between the bands, or a macro orientation that leaves M2 and M4 free across the column. Either is a
change of the floorplan in the plan, which then needs its own review.

Not run: detailed routing, antenna repair, filler, the finish stage, the GDS and the final DEF on the
new netlist.
