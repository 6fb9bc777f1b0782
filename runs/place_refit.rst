Placement on the refit outline
==============================

The placement trial on the planned outline reached 79.4% utilization, and the first clock tree and
global route on it overflowed along the deskew bands. The floorplan generator was therefore started
from the trial's measured cell area (15,585 um2 with scan flops, taps and repair) instead of the
plan's 12,000 um2, at the same 66% and the same 1.3 aspect ratio. Commands::

    make -f tools/pnr.mk flow-floorplan flow-place flow-report flow-picture flow-check

The die is now 159.354 x 206.550 um (core 157.194 x 204.390 um, origin 1.08, 1.08). Floorplan and
placement take about 40 s on 8 threads.

Runs
----

Three placements were read at SS (setup) and FF (hold) with the functional constraints, 5% derates,
the specification's uncertainty and ideal clocks.

Refit (RTL of the first integration). One endpoint missed, a ripple compare of round counts in the
deskew reader::

    clk_core  slow  max  worst    -14.1 ps  total      -14.1 ps  failing      1
    u_deskew_reader.next_round[16] -> u_deskew_reader.all_beyond: AND2, five FAx1, OA331, AND5

RTL round 2. The round compare, the config read and the header store read were shortened in the
RTL, but the worst slack fell to -50.2 ps on 37 endpoints. The worst paths, in the reader's round
start and probe logic, were built almost wholly from RVT cells::

    clk_core  slow  max  worst    -50.2 ps  total     -848.1 ps  failing     37
    u_deskew_reader.round_start[30] -> round_start[39]: INVx1_R, AND2x2_R, four FAx1_R, NAND2x1_R,
    three OR2x2_R, XOR2x2_R, AO32x1_R

Synthesis maps no RVT cell, so the trade came from placement repair, which picks the smaller RVT cell
when it sizes for area. RVT was barred from repair (it stays loaded for the port driver that the
constraints name)::

    clk_core  slow  max  worst    -14.1 ps  total      -34.7 ps  failing      7
    clk_rx3   slow  max  worst    443.1 ps  total        0.0 ps  failing      0
    clk_core  fast  min  worst    -13.1 ps  total     -635.9 ps  failing    139
    cells 98339, SLVT 3634 (3.7%)
    cell area 15439 um2, taps 232 um2, macros 5618 um2, core 32129 um2

===============================  ==========  ============  ==============
figure                           refit       RTL round 2   RVT barred
===============================  ==========  ============  ==============
setup WNS clk_core, SS (ps)      -14.1       -50.2         -14.1
setup TNS clk_core, SS (ps)      -14.1       -848.1        -34.7
failing endpoints, SS            1           37            7
setup WNS receive clocks (ps)    +325.3      +409.5        +443.1
hold WNS clk_core, FF (ps)       -10.9       -10.5         -13.1
SLVT share of cells              5.8%        4.1%          3.7%
utilization                      66.1%       66.4%         66.3%
===============================  ==========  ============  ==============

The last run is within 5% of the period (-32 ps), the target of this stage. Hold is read before the
clock tree and before hold repair, so the FF figures only show how much repair to expect. The
floorplan and scan checks pass on the refit run, and early sign-off on the refit run's DEF passes
lock, taps, constrained, exceptions and sdc (SIGNOFF PARTIAL, its best verdict). Neither was repeated
on the last run here; CI repeats both on every landing.

Later RTL fixes (the reader's lookup tables, the mapper's start, the reader's search restart) were
placed the same way on the same outline. The last placement gives clk_core setup +19.7 ps with no
failing endpoint and hold -12.4 ps at FF before the clock tree (142 endpoints); its worst setup path
runs from the config unit's data word to its spacing check.

Not run here: clock tree, routing, extraction, IR drop.
