set ::clock_tree_built 1

# skew schedule
source $::env(BELLIS_ROOT)/flow/macro_clock_taps.tcl
source $::env(BELLIS_ROOT)/flow/port_clock_taps.tcl

# port budgets against the built tree
source $::env(BELLIS_SDC)
set_propagated_clock [all_clocks]

# setup repair at the slow corner; hold follows in both modes at once
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# slack after repair
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# shift mode hold
source $::env(BELLIS_ROOT)/flow/shift_hold.tcl
