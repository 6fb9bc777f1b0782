Runs
====

Slack at synthesis is the synthesis estimate with ideal clocks and wires by fan-out, at SS on
``clk_core``. Area includes the 20 register file macros. Figures that rest on the typical-only
macro view are estimates.

===================  ==========  ==============  ========  ==========  =======  ========  =========  =========
Run                  Date        Stage reached   WNS (ps)  TNS (ps)    Hold     Overflow  DRC count  Area um2
===================  ==========  ==============  ========  ==========  =======  ========  =========  =========
synthesis-lanes4     2026-12-23  synthesis       -118.9    -4,621      not run  not run   not run    18,693
synthesis-lanes3     2026-12-23  synthesis       -31.3     -439        not run  not run   not run    18,435
synthesis-lanes2     2026-12-23  synthesis       -82.5     -1,689      not run  not run   not run    18,153
place-trial          2026-12-23  placement       +6.4      0           -15.1    not run   not run    15,365 + 5,618
place-refit          2026-12-23  placement       -14.1     -14.1       -10.9    not run   not run    15,374 + 5,618
place-rtl2           2026-12-23  placement       -50.2     -848.1      -10.5    not run   not run    not read
place-rvt-barred     2026-12-23  placement       -14.1     -34.7       -13.1    not run   not run    15,439 + 5,618
cts-first            2026-12-23  global route    +17.5     0           +5.6     35,369    not run    15,797 + 5,618
route-scratch        2026-12-23  detail route    -33.1     -129.2      +5.0     0 short   8,046      16,055 + 5,618
cts-netlist-0918     2026-12-23  global route    +18.3     0           +6.7     27,079    not run    16,159 + 5,618
cts-netlist-0926     2026-12-23  global route    +14.5     0           +8.3     27,629    not run    16,182 + 5,618
cts-netlist-1002     2026-12-23  global route    +14.0     0           +10.2    32,668    not run    not read
place-last-rtl       2026-12-23  placement       +19.7     0           -12.4    not run   not run    not read
route-channels       2026-12-23  GDS             +27.0     0           +10.5    0 short   0          16,347 + 5,618
route-frozen         2026-12-23  GDS             +11.3     0           +11.4    0 short   0          16,640 + 5,618
signoff-frozen       2026-12-23  sign-off        +17.3     0           +11.5    0 short   0          16,640 + 5,618
route-slew-margin    2026-12-23  GDS             +25.9     0           +10.7    0 short   0          reverted
route-scan-tree      2026-12-23  GDS             +24.4     0           +12.5    0 short   0          16,735 + 5,618
route-hold-missed    2026-12-23  GDS             +22.7     0           +4.1     0 short   0          16,310 + 5,618
signoff-tree         2026-12-23  sign-off        note      0           note     0 short   0          16,310 + 5,618
route-hold-0         2026-12-23  GDS             +15.8     0           +6.1     0 short   0          16,268 + 5,618
route-hold-15        2026-12-23  GDS             +15.0     0           +6.1     0 short   0          16,080 + 5,618
route-release        2026-12-23  GDS             +11.0     0           +6.1     0 short   0          16,096 + 5,618
signoff-release      2026-12-24  sign-off        +22.1     0           +3.8     0 short   0          16,096 + 5,618
release-1.0          2026-12-24  release         +22.1     0           +3.8     0 short   0          16,096 + 5,618
signoff-1.0.1        2026-12-24  sign-off        +22.1     0           +3.8     0 short   0          16,096 + 5,618
eco-1.1              2026-12-24  GDS (ECO)       +0.3      0           +10.3    0 short   0          16,520 + 5,618
signoff-1.1          2026-12-24  sign-off        +4.8      0           +11.8    0 short   0          16,520 + 5,618
release-1.1          2026-12-24  release         +4.8      0           +11.8    0 short   0          16,520 + 5,618
place-2.0-base       2026-12-24  placement       +22.9     0           -13.3    not run   not run    not read
place-attempt1       2026-12-24  placement       -72.3     -899.4      -13.6    not run   not run    not read
route-2.0            2026-12-24  GDS             +22.7     0           +14.0    0 short   0          16,349 + 5,618
signoff-2.0          2026-12-24  sign-off        +29.8     0           +11.6    0 short   0          16,349 + 5,618
release-2.0          2026-12-24  release         +29.8     0           +11.6    0 short   0          16,349 + 5,618
eco-2.1              2026-12-24  GDS             +22.7     0           +14.0    0 short   0          16,349 + 5,618
signoff-2.1          2026-12-25  release         +29.8     0           +11.6    0 short   0          16,349 + 5,618
synthesis-3.0-a1     2026-12-25  synthesis       -38.3     -601        not run  not run   not run    19,115
place-3.0-a1         2026-12-25  placement       +15.8     0           -16.5    not run   not run    not read
route-3.0-a1         2026-12-25  GDS             +26.8     0           +14.1    0 short   0          16,612 + 5,618
synthesis-3.0        2026-12-25  synthesis       -34.9     -2,893      not run  not run   not run    18,987
place-3.0            2026-12-25  placement       +16.0     0           -13.7    not run   not run    not read
route-3.0            2026-12-25  GDS             +37.3     0           +14.1    0 short   0          16,525 + 5,618
signoff-3.0          2026-12-25  sign-off        +47.3     0           +10.7    0 short   0          16,525 + 5,618
release-3.0          2026-12-25  release         +47.3     0           +10.7    0 short   0          16,525 + 5,618
eco-trial            2026-12-25  GDS             +37.3     0           +14.1    0 short   0          16,525 + 5,618
synthesis-3.1        2026-12-25  synthesis       -12.4     -198        not run  not run   not run    19,095
route-3.1            2026-12-25  GDS             +23.0     0           +14.0    0 short   0          16,763 + 5,618
signoff-3.1          2026-12-25  sign-off        +32.9     0           +10.6    0 short   0          16,763 + 5,618
release-3.1          2026-12-25  release         +32.9     0           +10.6    0 short   0          16,763 + 5,618
synthesis-3.2        2026-12-26  synthesis       -56.1     -18,067     not run  not run   not run    19,108
route-3.2            2026-12-26  GDS             +23.3     0           +14.0    0 short   0          16,728 + 5,618
signoff-3.2          2026-12-26  sign-off        +32.5     0           +9.6     0 short   0          16,728 + 5,618
release-3.2          2026-12-26  release         +32.5     0           +9.6     0 short   0          16,728 + 5,618
===================  ==========  ==============  ========  ==========  =======  ========  =========  =========

The synthesis runs are described in the first synthesis record, the placement trial in its own
record and the later placements in the record of the refit outline. Placement slack is at SS with
ideal clocks; hold is at FF before the clock tree and hold repair. Placement area is standard cells
plus macros, in um2.

Clock tree and routing runs are described in their own records ("First clock tree", "Global route on
the first placement", "Route on the placement of 08:57" and "Clock tree and global route on the new
netlist"). Their slack is the layout report's after the clock tree stage's repair, with wires estimated from the
placement,
except cts-netlist-1002, read from the stage's own log, and route-scratch, whose figures rest on its global routes because extraction refused a layout with
router violations. Overflow is in tracks over the derated capacity where global routing failed; "0
short" means that no gcell edge lacked free tracks. Area is standard cells, hold buffers included, plus
macros.

The routed runs are described in "Routed layout and full sign-off" (runs/route_signoff.rst). Their
slack is the project's routed report on extracted wires (route-channels: the router's post-route
extraction), and signoff-frozen is the full sign-off run on the layout of route-frozen, whose
figures are also in runs/signoff.csv. Hold there is the worse of the functional and shift modes.
route-slew-margin repaired slew and capacitance 10% inside the limits; sign-off found it worse on
slew and the margin was taken out, so ``make flow`` rebuilds the layout of route-frozen.

The runs from route-scan-tree to route-hold-15 are described in "Closure of the frozen layout"
(runs/closure.rst). They are built from the frozen RTL's netlist, and their slack is the post-route
repair's own report on extracted wires (hold as the worse of the two modes). signoff-tree is the full
sign-off run on the layout of route-hold-missed: 21 checks passed, slack among them in both modes at
SS, TT and FF, and electrical found no pin over a limit and failed only on its pending row, which no
longer matched anything. It was stopped after 65 minutes, before clocks, sdc, constrained, exceptions,
levels, goals, faults and record, to leave memory for the release run, so it wrote no figures.

route-release, signoff-release and release-1.0 are described in "Release 1.0" (runs/release.rst).
route-release is the layout of the last RTL, built by ``make signoff`` from a clean checkout, with the
post-route repair's own slack; signoff-release is the full sign-off run on it (SIGNOFF PASS), whose
figures are in runs/signoff.csv, and release-1.0 the run with the release bars on the same layout
(SIGNOFF PASS). signoff-1.0.1 is ``make signoff`` from a clean checkout of release 1.0.1, the same layout
with every time-out of the sign-off command tripled (SIGNOFF PASS, "Release 1.0.1" in runs/release.rst).

eco-1.1 and signoff-1.1 are described in runs/eco.rst. eco-1.1 is the layout of release 1.1, the ECO of
eco/ on the layout of release 1.0 rebuilt from its commit, built by ``make signoff`` from a clean
checkout, with the post-route repair's own slack; its area counts the cells of the cones, the spares and
the repair. signoff-1.1 is the full sign-off run on it with the ECO's configuration (SIGNOFF PASS), whose
figures are in runs/signoff.csv, and release-1.1 the run with the release bars on the same layout
(SIGNOFF PASS).

place-2.0-base and place-attempt1 are described in the run record "Tolerated skew" (section Attempt 1
in the implementation): the RTL of release 2.0 before the config unit's change, and the same with
attempt 1 of the deskew change, each synthesized and placed once, with placement slack at SS and hold at
FF before the clock tree. route-2.0, signoff-2.0 and release-2.0 are described in the run record "Release 2.0".
route-2.0 is the layout of release 2.0, built by ``make flow`` from the released floorplan, with the
flow's own slack on extracted wires; signoff-2.0 is the full sign-off run on it inside ``make signoff``
from a clean checkout (SIGNOFF PASS), whose figures are in runs/signoff.csv, and release-2.0 the run with
the release bars on the same layout.

eco-2.1 and signoff-2.1 are described in the run record "Release 2.1: metal-only ECO"
(runs/release21.rst), with the simulation runs of the change. eco-2.1 is the layout of release
2.1, the metal-only ECO of eco/ on release 2.0's routed layout, built by ``make eco``, with the ECO
stage's own slack on extracted wires; it adds, removes, resizes and moves no cell, so its area is
release 2.0's. signoff-2.1 is the full sign-off run on it with the ECO's configuration and the release
bars, inside ``make signoff`` from a clean checkout (SIGNOFF PASS, record within 2% of runs/signoff.csv).

synthesis-3.0-a1, place-3.0-a1 and route-3.0-a1 are attempt 1 of the row search (db649e8), and
synthesis-3.0, place-3.0, route-3.0 and signoff-3.0 the release (run record "Release 3.0", section The
search). The synthesis estimate of release 3.0 reads worse than attempt 1's in total because its worst
paths, in the equipped list, vary from one synthesis to the next; the placed and routed slack is better.
restart-3.0, sweep-3.0, calendar-3.0 and views-3.0 are the simulation runs and the views of that record.

eco-trial is the metal-only ECO stage's trial of a register on a spare flop (``make eco-trial``) on
route-3.0, with the stage's own slack on extracted wires; it is no release, and its area is route-3.0's.
It and the simulation runs reset-together-3.0 and window-3.0 on release 3.0's RTL are described in the
run record "Resets together and the realignment window" (runs/reset_window.rst).

synthesis-3.1, route-3.1, signoff-3.1 and release-3.1 are release 3.1 (run record "Release 3.1"):
route-3.1 is the layout that ``make flow`` builds from its RTL, with the flow's own slack on extracted
wires, signoff-3.1 the full sign-off run on it inside ``make signoff`` from a clean checkout, and
release-3.1 the run with the release bars on the same layout. restart-3.1, window-3.1, sweep-3.1,
calendar-3.1, short-skew-3.1 and views-3.1 are the simulation runs and the views of that record.

synthesis-3.2, route-3.2, signoff-3.2 and release-3.2 are release 3.2 (run record "Release 3.2"), in the
same roles. restart-3.2, window-3.2, calendar-3.2, short-skew-3.2, limits-3.2 and views-3.2 are the
simulation runs and the views of that record.
