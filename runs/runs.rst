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
===================  ==========  ==============  ========  ==========  =======  ========  =========  =========

The synthesis runs are described in the first synthesis record.
