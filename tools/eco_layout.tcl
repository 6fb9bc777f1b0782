# functional ECO on the routed layout: the patch and its routing (flow/eco_patch.tcl), then the
# router's own post-route repair in both modes with every start cell locked

define_corners slow fast
foreach lib $::env(ROUTE_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ROUTE_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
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
    puts [format "%-6s %-10s %-4s worst %7.1f ps, %d endpoints failing" $label $corner $delay $worst $failing]
  }
}

# patch, placement and routing
source $::env(BELLIS_ROOT)/flow/eco_patch.tcl
drt::check_drc -output_file $::env(ECO_DRC).patch
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX)
report_slack patch

# repair; locked start cells keep their places, so that only repair cells are placed
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![string match FILLER* [$inst getName]] } {
    lappend start_cells [$inst getName]
  }
}
remove_fillers
foreach name $start_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}

# The repair otherwise splits every tie net of the start layout (1,032 new ties in the trial),
# which reroutes each of them, so the start ties are held for it.
set held_ties {}
foreach inst [$block getInsts] {
  if { [regexp {^TIE} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_ties [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX)] \
  -route_args [list -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
foreach name $start_cells {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
foreach name $held_ties {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX)
report_slack after
drt::check_drc -output_file $::env(ECO_DRC)
write_db $::env(ECO_OUT)
