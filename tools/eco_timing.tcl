# timing of the ECO's layout on extracted wires: setup at SS and hold at FF in both modes, and the
# worst paths through each pin that the ECO wired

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
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX)

proc worst_slack { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# whole layout
set scenes { slow fast shift_slow shift_fast }
set delays { max min max min }
foreach scene $scenes delay $delays {
  set worst [worst_slack [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]]
  set failing [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "layout %-10s %-3s worst %7.1f ps, %d endpoints failing" $scene $delay $worst $failing]
}

# pins of the ECO, given as instance and pin; setup is judged at SS in the functional mode, hold at
# FF in both modes
set block [ord::get_db_block]
set pins {}
set source [open $::env(ECO_THROUGH)]
while { [gets $source line] >= 0 } {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name pin
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 341 "no instance $name in the layout"
  }
  set sta_pin [get_pins -quiet -of_objects [get_cells -quiet [list [$inst getName]]] -filter "name == $pin"]
  if { [llength $sta_pin] != 1 } {
    utl::error FLW 342 "no pin $pin on $name"
  }
  lappend pins [list $name $pin $sta_pin]
}
close $source

# ECO_JUDGE=0 only reports, for the paths of pins that the start layout times as well
set judge [expr { ![info exists ::env(ECO_JUDGE)] || $::env(ECO_JUDGE) }]
close [open $::env(ECO_TIMING_PATHS) w]
set missed 0
foreach goal { {slow max setup_ss_func 15} {fast min hold_ff_func 8} {shift_fast min hold_ff_shift 8} {shift_slow max setup_ss_shift ""} } {
  lassign $goal scene delay label least
  if { !$judge } {
    set least ""
  }
  set worst_all ""
  foreach entry $pins {
    lassign $entry name pin sta_pin
    set paths [find_timing_paths -through $sta_pin -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    set worst [worst_slack $paths]
    if { $worst eq "" } {
      puts [format "eco %-14s %-44s %-3s no path" $label $name $pin]
      incr missed
      continue
    }
    puts [format "eco %-14s %-44s %-3s %7.1f ps" $label $name $pin $worst]
    if { $worst_all eq "" || $worst < $worst_all } {
      set worst_all $worst
      set worst_pin $sta_pin
    }
  }
  if { $worst_all eq "" } {
    continue
  }
  set verdict ""
  if { $least ne "" } {
    if { $worst_all < $least } {
      set verdict " (below the goal of $least ps)"
      incr missed
    } else {
      set verdict " (goal $least ps met)"
    }
  }
  puts [format "eco worst %-14s %7.1f ps%s" $label $worst_all $verdict]
  set report [open $::env(ECO_TIMING_PATHS) a]
  puts $report "worst $label path through the ECO, $scene $delay"
  close $report
  report_checks -through $worst_pin -path_delay $delay -scenes $scene -fields {capacitance slew fanout} \
    -digits 1 -no_line_splits >> $::env(ECO_TIMING_PATHS)
}
# clock arrival of each spare flop in use against the registers of its domain and the register
# whose clock pin the patch was bound to, in the functional mode
if { [info exists ::env(ECO_FLOPS)] } {
  source $::env(BELLIS_ROOT)/flow/clock_sinks.tcl
  set flops {}
  set source [open $::env(ECO_FLOPS)]
  while { [gets $source line] >= 0 } {
    if { [string trim $line] ne "" } {
      lappend flops $line
    }
  }
  close $source
  if { [llength $flops] == 0 } {
    puts "eco clock no spare flop in use"
  }
  set domain_arrivals [dict create]
  foreach entry $flops {
    lassign $entry flop name pin
    set flop_pin [get_pins -quiet [list "$flop/CLK"]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { [llength $flop_pin] != 1 || $inst eq "NULL" } {
      utl::error FLW 344 "no clock pin on $flop or no instance $name"
    }
    set bound_pin [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "name == $pin"]
    foreach corner {slow fast} {
      set arrival [clock_sink_arrival $flop_pin $corner]
      set bound [clock_sink_arrival $bound_pin $corner]
      if { [llength $arrival] != 2 || [llength $bound] != 2 } {
        utl::error FLW 345 "no clock arrival on $flop/CLK or $name/$pin at $corner"
      }
      lassign $arrival clock time
      if { [lindex $bound 0] ne $clock } {
        utl::error FLW 346 "$flop is clocked by $clock, $name/$pin by [lindex $bound 0]"
      }
      if { ![dict exists $domain_arrivals $clock $corner] } {
        set times {}
        foreach register [register_clock_pins $clock] {
          set register_arrival [clock_sink_arrival $register $corner]
          if { [llength $register_arrival] == 2 } {
            lappend times [lindex $register_arrival 1]
          }
        }
        dict set domain_arrivals $clock $corner $times
      }
      set times [dict get $domain_arrivals $clock $corner]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      set min [tcl::mathfunc::min {*}$times]
      set max [tcl::mathfunc::max {*}$times]
      puts [format "eco clock %-5s %-20s %-8s %7.1f ps, bound register %7.1f ps (%+.1f), %d registers %.1f to %.1f ps, mean %.1f (%+.1f)" \
        $corner $flop $clock $time [lindex $bound 1] [expr { $time - [lindex $bound 1] }] [llength $times] $min $max \
        $mean [expr { $time - $mean }]]
    }
  }
}

if { $missed > 0 } {
  utl::error FLW 343 "$missed ECO timing figures missing or below their goals"
}
