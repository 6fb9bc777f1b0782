Global route on the first placement
===================================

The first clock tree (run record "First clock tree") was taken to global routing with
``make -f tools/pnr_route.mk flow-route``, 4 threads. Global routing stopped with GRT-0116 after
50 extra iterations, in 11 s, so detailed routing was not started.

Report lines
------------

::

   Total          3258040       1655895           50.82%            15 / 12 / 35369
   [WARNING GRT-1285] 4567 nets must cross the edge of the area from (0.0, 0.0) to (33.6, 188.5) um,
   but at these settings the router counts 3158 tracks across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (33.1, 11.4) (35.3, 13.7) um: 180% of what detailed routing can fill

Diagnosis
---------

The overflow is horizontal and lies in one column. Summed over 15 x 20 um bins, all 4,918 horizontal
congestion markers fall between x = 30 and 75 um, 60% of them between 30 and 45 um, which is the
column of the bank 1 deskew macros (x = 33.2 to 41.6 um) on the east side of the first pair channel.
The macros block M1 to M4, so a horizontal wire across them has only M6, and M2 and M4 only in the
12 um gaps between the bands. Of the 4,567 nets that cross x = 33.6 um, 3,649 join cells on both sides,
907 reach macro pins and 408 reach ports. Total usage was 51%; M6 carried 20,556 of the 35,369 tracks
of overflow.

Lowering the global routing adjustment from the platform's 0.25 to 0.10 on M2 to M7 raised the count of
tracks across the cut from 3,158 to 3,999 and left 7,286 tracks of overflow, still short of the 4,567
nets. The layout cannot be routed by router settings alone: the west columns of macros need more room
for horizontal wires, or fewer nets need to cross them, which is a change of floorplan. The next
placement (08:57) had a die 20% larger.

Mechanical check
----------------

To check the later steps, the same tree was routed once with ``-allow_congestion`` and four detailed
routing iterations. It ended with 72,217 violations and unrouted nets, as expected. The finish stage and
the GDS merge were then run on a copy of the global-routed database: 6_final.def and 6_final.odb were
written, extraction refused the unrouted layout (RCX-0577), and the merge accepted the register file
with an empty view (``GDS_ALLOW_EMPTY``). No figure of that check is used anywhere.

============================  =============
figure                        first placement
============================  =============
utilization                   81.0%
global route overflow         35,369 tracks
tracks across x = 33.6 um     3,158 for 4,567 nets
detailed route                not started
============================  =============
