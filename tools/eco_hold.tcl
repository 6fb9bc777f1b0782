# hold repair on the routed layout, against the extracted wires, with the router's own
# post-route repair, which extracts, repairs, routes the changed nets and extracts again

define_corners slow fast
foreach lib $::env(ROUTE_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ROUTE_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
# both modes, as in the tree stage: naming the first mode drops the unnamed one's constraints
set_mode func
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(ROUTE_SLOW)
define_scene shift_fast -mode shift -liberty $::env(ROUTE_FAST)
read_sdc $::env(BELLIS_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func
source $::env(ROUTE_RC)
source $::env(BELLIS_ROOT)/flow/fastroute.tcl

proc report_slack { label } {
  foreach corner { slow fast shift_slow shift_fast } delay { max min max min } {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "%-6s %-4s %-4s worst %7.1f ps, %d endpoints failing" $label $corner $delay $worst $failing]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX)
report_slack before

remove_fillers
# only the ends under the margin get hold buffers, as in the tree stage
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX)] \
  -route_args [list -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX)
report_slack after
drt::check_drc -output_file $::env(ECO_DRC)
write_db $::env(ECO_OUT)
