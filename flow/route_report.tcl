source [file dirname [info script]]/clock_sinks.tcl

define_corners slow fast
foreach lib $::env(ROUTE_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ROUTE_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTE_RC)

# extracted wires once routed, else estimates; a layout with shorts or opens is refused by the
# extractor, and its figures then rest on the global routes or the placement, as printed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set parasitics ""
if { $routed } {
  define_process_corner -ext_model_index 0 X
  # timing sees the extracted wires only once they are read back as SPEF, for each corner
  set spef [file rootname $::env(ROUTE_DB)].spef
  if { [catch { extract_parasitics -ext_model_file $::env(ROUTE_RCX) } message] } {
    puts "extraction refused: $message"
  } else {
    write_spef $spef
    foreach corner { slow fast } {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted from the routed wires"
  }
}
if { $parasitics eq "" && ![catch { estimate_parasitics -global_routing }] } {
  set parasitics "estimated from the global routes"
}
if { $parasitics eq "" } {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "parasitics: $parasitics"

# slack by clock: setup at the slow corner, hold at the fast one
proc clock_slack { clock corner delay } {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr { $total + [get_property $path slack] }]
    incr failing
  }
  set worst ""
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    puts [format "%-9s %-5s %-4s no paths" $clock $corner $delay]
    return
  }
  puts [format "%-9s %-5s %-4s worst %8.1f ps  total %10.1f ps  failing %6d" $clock $corner $delay $worst $total $failing]
}

set clocks {}
foreach clock [all_clocks] {
  if { [llength [register_clock_pins [get_name $clock]]] } {
    lappend clocks [get_name $clock]
  }
}
puts "slack (ps, propagated clocks, 5% derate and uncertainty from the constraints)"
foreach clock $clocks {
  clock_slack $clock slow max
}
foreach clock $clocks {
  clock_slack $clock fast min
}

# clock arrivals of every register and macro clock pin
# registers on the scheduled north input branch, found below its taps
set offset_registers [dict create]
set front {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "port_clock_tap_*" [$inst getName]] } {
    lappend front [[$inst findITerm Y] getNet]
  }
}
while { [llength $front] } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [$inst findITerm CLK] ne "NULL" } {
        dict set offset_registers [string map {\\ ""} [$inst getName]] 1
      } elseif { [$inst getFirstOutput] ne "NULL" } {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  set front $next
}

set out [open $::env(ROUTE_ARRIVALS) w]
puts $out "corner\tclock\tkind\tpin\tarrival_ps"
foreach corner {slow fast} {
  foreach clock $clocks {
    foreach pin [register_clock_pins $clock] {
      set arrival [clock_sink_arrival $pin $corner]
      set kind [expr { [dict exists $offset_registers [get_full_name [$pin instance]]] ? "offset" : "register" }]
      if { [llength $arrival] == 2 } {
        puts $out [format "%s\t%s\t%s\t%s\t%.2f" $corner $clock $kind [get_full_name $pin] [lindex $arrival 1]]
      }
    }
  }
  foreach iterm [macro_clock_iterms] {
    set pin [sta_pin $iterm]
    set arrival [clock_sink_arrival $pin $corner]
    if { [llength $arrival] != 2 } {
      utl::error FLW 231 "no clock reaches [get_full_name $pin] at $corner"
    }
    puts $out [format "%s\t%s\tmacro\t%s\t%.2f" $corner [lindex $arrival 0] [get_full_name $pin] [lindex $arrival 1]]
  }
}
close $out
puts "clock arrivals written to $::env(ROUTE_ARRIVALS)"

puts "\nworst setup path, slow corner"
report_checks -path_delay max -corner slow -fields {fanout cap slew}
puts "\nworst hold path, fast corner"
report_checks -path_delay min -corner fast

# slack of the scheduled paths: into each memory's macros and out of them, by clock
proc worst_by_clock { paths clock_property } {
  set worst [dict create]
  foreach path $paths {
    set clock [get_name [get_property $path $clock_property]]
    set slack [get_property $path slack]
    if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
      dict set worst $clock $slack
    }
  }
  return $worst
}

set memories [dict create]
foreach iterm [macro_clock_iterms] {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  dict set memories [regsub {\.gen_bank.*$} $name ""] $name 1
}
puts "\nscheduled paths (ps): memory, direction, clock, worst setup and hold slack at each corner"
dict for { memory names } $memories {
  set cells [get_cells [lmap name [dict keys $names] { string map {[ \\[ ] \\]} $name }]]
  foreach direction { into from } {
    set slacks [dict create]
    foreach corner { slow fast } {
      foreach delay { max min } {
        if { $direction eq "into" } {
          set paths [find_timing_paths -to [get_pins -of_objects $cells -filter "direction == input"] \
            -path_delay $delay -corner $corner -group_path_count 10000 -endpoint_path_count 1]
          dict set slacks "$corner $delay" [worst_by_clock $paths endpoint_clock]
        } else {
          set paths [find_timing_paths -from $cells -path_delay $delay -corner $corner \
            -group_path_count 10000 -endpoint_path_count 1]
          dict set slacks "$corner $delay" [worst_by_clock $paths startpoint_clock]
        }
      }
    }
    foreach clock [lsort [dict keys [dict get $slacks "slow max"]]] {
      set line [format "offset path %-26s %-4s %-8s" $memory $direction $clock]
      foreach key { "slow max" "fast max" "slow min" "fast min" } {
        set worst [dict get $slacks $key]
        set value [expr { [dict exists $worst $clock] ? [format %.1f [dict get $worst $clock]] : "-" }]
        append line [format " %s %s %7s" [expr { [lindex $key 1] eq "max" ? "setup" : "hold" }] [lindex $key 0] $value]
      }
      puts $line
    }
  }
}
