# arrival of each input and required time of each output of the patch in the start layout, at SS
# in the functional mode on extracted wires, as constraints for mapping the patch. A bound pin may lie
# inside a path (a flop's QN, a gate's input), so the times are those at the pin itself

foreach lib $::env(ROUTE_SLOW) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTE_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX)

set block [ord::get_db_block]
set arrival [dict create]
set required [dict create]
set clock_ports {}
set source [open $::env(ECO_BIND)]
while { [gets $source line] >= 0 } {
  set line [string trim [lindex [split $line #] 0]]
  if { $line eq "" } {
    continue
  }
  lassign $line port name pin reach
  if { $reach eq "clock" } {
    lappend clock_ports $port
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 351 "no instance $name in the layout"
  }
  set sta_pin [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "name == $pin"]
  set paths [find_timing_paths -through $sta_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 352 "no timed path runs through $name/$pin"
  }

  # times at the pin itself, which may lie inside the path
  set point ""
  foreach candidate [get_property [lindex $paths 0] points] {
    if { [get_full_name [get_property $candidate pin]] eq [get_full_name $sta_pin] } {
      set point $candidate
    }
  }
  if { $point eq "" } {
    utl::error FLW 353 "the worst path through $name/$pin does not name the pin"
  }
  if { [lsearch -exact $::env(ECO_INPUTS) [regsub {\[\d+\]$} $port ""]] >= 0 } {
    set value [get_property $point arrival]
    if { ![dict exists $arrival $port] || $value > [dict get $arrival $port] } {
      dict set arrival $port $value
    }
  } else {
    set value [get_property $point required]
    if { ![dict exists $required $port] || $value < [dict get $required $port] } {
      dict set required $port $value
    }
  }
}
close $source

# one clock of a period past every required time, so that both count from its edge; the outputs
# are due earlier by the mapping margin, the setup goal and what wires and load will add. The clock
# is virtual unless the patch has registers, whose clock port then carries it
set margin $::env(ECO_MAP_MARGIN)
set period [expr { ceil([tcl::mathfunc::max {*}[dict values $required]] / 100.0) * 100.0 }]
set out [open $::env(ECO_BUDGET) w]
if { [llength $clock_ports] > 0 } {
  puts $out "create_clock -name eco_budget -period $period \[get_ports {$clock_ports}\]"
} else {
  puts $out "create_clock -name eco_budget -period $period"
}
dict for {port value} $arrival {
  puts $out [format "set_input_delay -clock eco_budget %.1f \[get_ports {%s}\]" $value $port]
}
dict for {port value} $required {
  puts $out [format "set_output_delay -clock eco_budget %.1f \[get_ports {%s}\]" [expr { $period - $value + $margin }] $port]
}
close $out
