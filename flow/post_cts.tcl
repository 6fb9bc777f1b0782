set ::clock_tree_built 1

# spare flops kept from repair
# They take dont_touch only here, because the tree builder moves their clock pins onto its leaf
# nets and the database refuses a new connection on a pin of a dont_touch cell.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_flop_\w+_\d+$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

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
