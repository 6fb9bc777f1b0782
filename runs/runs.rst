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
===================  ==========  ==============  ========  ==========  =======  ========  =========  =========

The synthesis runs are described in the first synthesis record, the placement trial in its own
record and the later placements in the record of the refit outline. Placement slack is at SS with
ideal clocks; hold is at FF before the clock tree and hold repair. Placement area is standard cells
plus macros, in um2.
