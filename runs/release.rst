Release 1.0
===========

Release 1.0 is the last RTL, with the calendar-switch change after the freeze, built from a clean
checkout. ``make signoff`` rebuilt synthesis and the layout (run route-release), ran the full sign-off
(run signoff-release) and the project's own scripts. ``make views`` then built the hand-off views from
the routed database, and ``signoff run signoff/bellis_gmp.toml --release --record`` applied the release
bars to the same layout (run release-1.0). All ran on 4 threads for the layout and on this machine's
cores for sign-off.

Layout
------

The flow is that of runs/closure.rst: the scan_en tree right after stitching, the test_mode buffers,
hold repair in both modes that pads only ends under its margin, no repair on global routes, and the
post-route repair on extracted wires. Synthesis gave 90,970 cells (21,494 flops, 4.4% SLVT), 74 fewer
than the frozen RTL.

::

    [INFO FLW-0155] scan_en tree: 21996 pins, 427 earlier buffers removed, 1086 buffers, 1087 nets
    [INFO FLW-0162] test_mode: 6 nets, 3 buffered
    before slow max  worst    11.0 ps, 0 endpoints failing
    before shift_fast min  worst   -28.7 ps, 1464 endpoints failing
    after  slow max  worst    11.0 ps, 0 endpoints failing
    after  fast min  worst     6.1 ps, 0 endpoints failing
    after  shift_fast min  worst     6.1 ps, 0 endpoints failing
    router violations after the repair: 0

The tree stage leaves ends that miss hold by up to 15 ps, as intended, and the post-route repair
inserted 539 hold buffers for them on extracted wires.

================================================  =================  ===================
figure                                            route-frozen       route-release
================================================  =================  ===================
synthesized cells                                 91,044             90,970
setup at SS, post-route report (ps)               +11.3              +11.0
hold at FF, both modes, post-route report (ps)    +11.4              +6.1
hold buffers, share of cell area                  5.54%              1.60%
SLVT share of cells                               3.22%              2.49%
utilization placed / routed                       66.00% / 69.76%    66.53% / 68.08%
router violations                                 0                  0
scan_en nets over 64 loads                        several, to 163    none (leaves of 24)
================================================  =================  ===================

Project's own scripts
---------------------

All passed in ``make signoff``:

::

    clock check: PASS
    hold buffer area share of cell area (%)      1.60  <=   6.0  PASS
    SLVT share of cells (%)                      2.49  <=  25.0  PASS
    area check: PASS
    PASS: 16 of 16 scan chains shift
    PASS: every control output known from 8 core cycles into the reset to 400 cycles after it
    reset_runs: the failing cases are exactly those listed
    calendar_switch: the failing cases are exactly those listed
    skew table: PASS

The scan chains hold 975 to 977 flops on the core clock and 1,709 or 1,710 on each receive clock. The
reset runs fail 16 of 290 cases and the calendar-switch sweep 119 of 156, each exactly as signoff/pending
lists them. The bump sources match the floorplan. The skew schedule's figures are in
doc/skew_schedule.rst.

The views' read-back check passed: 1,490 pins in the planned order and sides, 1,110 setup, 1,105 hold
and 712 clock-to-output arcs in each model, and the netlist with its SPEF in STA within 0.03 ps of the
layout's own slack (11.03 against 11.00 ps setup at SS, 6.13 against 6.10 ps hold at FF).

Sign-off
--------

The sign-off command inside ``make signoff`` was killed by the kernel when the machine ran out of
memory (another sign-off run and a simulator build ran beside it), after crossings had passed. The flow
and the project's own scripts had finished, and the command was run again on the same build with
``--record``, alone on the machine (run signoff-release). It passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  bench        20 of 20 items passed, 127 s
    PASS  macros       7 of 7 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  crossings    11 of 11 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  electrical   13 of 13 items passed, 476 s
    PASS  corners      11 of 11 items passed, 484 s
    PASS  slack        45 of 45 items passed, 485 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  power        8 of 8 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  gatesim      24 of 24 items passed, 1425 s
    PASS  routing      6 of 6 items passed, 1437 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1612 s
    PASS  rtl          7 of 7 items passed, 1675 s
    PASS  exceptions   3 of 3 items passed, 2970 s
    PASS  clocks       22 of 22 items passed, 2970 s
    PASS  constrained  19 of 19 items passed, 2970 s
    PASS  sdc          25 of 25 items passed, 2971 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bellis_gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures, in runs/signoff.csv:

========================================  ==================================================
figure                                    signoff-release
========================================  ==================================================
setup slack, functional, SS / TT / FF     +22.1 / +93.9 / +130.1 ps
hold slack, functional, SS / TT / FF      +20.4 / +11.4 / +5.3 ps
hold slack, shift, SS / TT / FF           +20.4 / +11.4 / +3.8 ps
largest clock latency                     318.9 ps (``clk_test``, shift, SS)
register skew / port register skew        30.7 ps / 16.5 ps
slew, worst                               281 ps at SS (a scan input), limit 320 ps
static IR drop                            1.96% on VSS, 1.84% on VDD (13.7 mV)
power, workload at TT                     197.4 mW, 156.8 mW of it the macros (estimate)
coverage, lines / branches                99.76% / 98.01%
mutants, all / control                    28 of 30 / 20 of 20
DRC, router, opens and shorts             0, 0, 0 and 0
========================================  ==================================================

The shift-mode hold of +3.8 ps at FF is the post-route repair's 6 ps margin less what sign-off reads
differently. Flat timing at the chip can read hold inside a block 4 to 6 ps worse than the block alone, so
that margin is thin for the chip, and the hold buffers leave 4.4 points of their budget for a repair at
the top.

Release run
-----------

``signoff run signoff/bellis_gmp.toml --release`` on the same layout, with the release bars and the
figures of signoff-release as the record (run release-1.0), passed as well::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  bench        20 of 20 items passed, 99 s
    PASS  macros       7 of 7 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  crossings    11 of 11 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  corners      11 of 11 items passed, 380 s
    PASS  slack        45 of 45 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  power        8 of 8 items passed, 991 s
    PASS  rtl          7 of 7 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  routing      6 of 6 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1251 s
    PASS  mutants      2 of 2 items passed, 1359 s
    PASS  exceptions   3 of 3 items passed, 2733 s
    PASS  clocks       22 of 22 items passed, 2733 s
    PASS  constrained  19 of 19 items passed, 2734 s
    PASS  sdc          25 of 25 items passed, 2734 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was skipped. What was not run: the views were built once, after signoff-release, and were not
built again for the release run, which does not read them; no chip-level timing with the block's views
was run.


Release 1.0.1
=============

Release 1.0 as committed did not sign off on a second machine of the same kind. ``make signoff`` from a
clean checkout of its README commit rebuilt the layout with the same figures, but the timing audit of
shift mode at SS ran past its 60-minute time-out, and the checks clocks, sdc, constrained, exceptions
and record failed with it. Release 1.0.1 is the same RTL, layout and views with a new sign-off
configuration.

Cause
-----

The audit that sign-off runs for each mode holds the path exceptions back and asks the timer for the
paths from or to each of the 1,487 ports, once before the exceptions and once after them, on one
thread. Each port is a search                                                        of its own. One such search was timed on the released layout at SS, in a
session set up as the audit sets up its own (the layout, the SS parasitics and the mode's SDC):

============================================================  ===============  ===============
search                                                        shift            func
============================================================  ===============  ===============
from one data input (``pcs0_data[0]``, ``odu_pos[0]``)        0.55 to 0.75 s   0.62 to 0.74 s
from ten data inputs at once                                  0.67 s           not run
from one data input, its input delay without reference pin    0.65 to 0.75 s   not run
from a reset input (``rst_core_n``, ``rst_rx0_n``)            3.2 and 3.8 s    2.8 and 3.6 s
============================================================  ===============  ===============

A search costs the same for one port as for ten, and the same with the reference pin of the test
clock's mean arrival as without it, so its time is the timer's fixed cost of a search over the whole
graph and not a property of the constraints. Both modes cost the same per search, and the reset inputs
take longer because each reaches several thousand registers. The shift constraints (every port on
``clk_test`` with the specification's 2.0 ns shift budget, counted from the test clock's mean arrival
through the clock muxes) were compared with the specification's shift-mode port budgets and match them,
so no constraint was changed. The audit's 2 x 1,487 searches at 0.6 to 1 s each come to about 50 minutes
on a loaded machine, close to the 60-minute time-out.

Change
------

The sign-off configuration sets ``patience = 3``, which triples every time-out of the sign-off command
(commit bde6617). The slowest audit took 3,142 s here (below) and more than 3,600 s on the second
machine, so the new time-out of 10,800 s leaves a factor of two or more for a slower machine. Nothing
else changed.

Run
---

``make signoff`` from a clean checkout of bde6617 (run signoff-1.0.1). The flow rebuilt the released
layout with the same figures (90,970 cells, 21,494 flops, setup +11.0 ps and hold +6.1 ps in the
post-route repair's report). Other jobs of up to 4 threads each ran beside it (load average about 20 on
15 cores), so its times are longer than on an idle machine. The timing sessions, from the start of each
process to its last write:

============================  ======================  ==========
session                       time                    time-out
============================  ======================  ==========
timing, func, SS / TT / FF    13.9 / 14.5 / 14.2 min  180 min
timing, shift, SS / TT / FF   12.4 / 12.2 / 12.4 min  180 min
audit, func                   42.6 min (2,559 s)      180 min
audit, shift                  52.4 min (3,142 s)      180 min
============================  ======================  ==========

The verdict, with the lines of the timing checks that the audits feed::

    PASS  slack        45 of 45 items passed, 1046 s
    PASS  exceptions   3 of 3 items passed, 4319 s
    PASS  clocks       22 of 22 items passed, 4320 s
    PASS  constrained  19 of 19 items passed, 4320 s
    PASS  sdc          25 of 25 items passed, 4322 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bellis_gmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals release 1.0's (setup +22.1 ps at SS, hold +3.8 ps in shift mode at FF, 197.4 mW,
IR drop 1.96%), and the record check compared them with runs/signoff.csv and passed. The project's own
scripts in the same ``make signoff`` passed as in release 1.0: the clock and area checks (hold buffers
1.60%, SLVT 2.49%), the floorplan and scan check, scan shift through 16 of 16 chains, the four-state
reset, the reset runs and the calendar-switch sweep with their failing cases exactly as listed, the bump
sources and the skew schedule. The whole ``make signoff`` took 83 minutes. The views were not built
again, since neither the layout nor the flow changed.
