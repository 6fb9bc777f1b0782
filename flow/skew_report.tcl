source [file dirname [info script]]/clock_sinks.tcl

# one corner a session
# Several corners in one session mix their clock latencies, so each corner is timed in a
# session of its own with only its own Liberty loaded.
if { [llength $::env(SKEW_LIBS)] == 0 } {
  utl::error FLW 241 "no Liberty files given for the $::env(SKEW_CORNER) corner"
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
source $::env(SKEW_RC)
set scenes [lmap scene [sta::scenes] { $scene name }]
if { [llength $scenes] != 1 } {
  utl::error FLW 242 "expected one timing corner, found: $scenes"
}
set scene [lindex $scenes 0]

# extracted wires, written once and read back by each corner
if { $::env(SKEW_EXTRACT) } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SKEW_RCX)
  write_spef $::env(SKEW_SPEF)
}
read_spef $::env(SKEW_SPEF)

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# the table appears only once complete
set out [open $::env(SKEW_TSV).part w]
puts $out "corner\tsubject\tfigure\tvalue"
set corner $::env(SKEW_CORNER)
proc row { subject figure value } {
  puts $::out "$::corner\t$subject\t$figure\t$value"
}
row layout db [file normalize $::env(SKEW_DB)]
row layout db_time [clock format [file mtime $::env(SKEW_DB)] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
row layout parasitics [file normalize $::env(SKEW_SPEF)]

# branches: tap buffer, the delay cells ahead of it, and the macro clock pins behind it
set block [ord::get_db_block]
set branches {}
foreach net [$block getNets] {
  if { [string match macro_clock_branch_* [$net getName]] || [string match port_clock_branch_* [$net getName]] } {
    lappend branches [$net getName]
  }
}
if { [llength $branches] == 0 } {
  utl::error FLW 243 "no macro clock branch in [file tail $::env(SKEW_DB)]"
}

proc branch_pins { net } {
  set pins {}
  set front [list $net]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          lappend pins $iterm
        } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
          lappend pins $iterm
        } elseif { [$iterm isInputSignal] } {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
  return $pins
}

# registers on a scheduled branch count apart from their clock's nominal latency and skew
set branch_registers [dict create]
foreach branch $branches {
  foreach iterm [branch_pins [$block findNet $branch]] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      dict set branch_registers [get_full_name [sta_pin $iterm]] 1
    }
  }
}


# register arrivals by clock
set registers [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [register_clock_pins $name] {
    if { [dict exists $branch_registers [get_full_name $pin]] } {
      continue
    }
    set arrival [clock_sink_arrival $pin $scene]
    if { [llength $arrival] == 2 } {
      dict lappend registers $name [lindex $arrival 1]
    }
  }
}
set nominal [dict create]
dict for { clock arrivals } $registers {
  dict set nominal $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc worst_slack { args } {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "none" : [format %.1f $worst] }]
}

set macro_arrivals [dict create]
set counted 0
foreach branch [lsort -dictionary $branches] {
  set net [$block findNet $branch]
  set tap [[$net getFirstOutput] getInst]
  set delays {}
  set root [[$tap findITerm A] getNet]
  while { [string match *_clock_delay* [[[$root getFirstOutput] getInst] getName]] } {
    set delay [[$root getFirstOutput] getInst]
    set delays [linsert $delays 0 [$delay getName]]
    set root [[$delay findITerm A] getNet]
  }
  set source [$root getFirstOutput]

  set names {}
  set into [dict create]
  set read_pins [dict create]
  set offsets {}
  set clock ""
  foreach iterm [branch_pins $net] {
    set pin [sta_pin $iterm]
    set arrival [clock_sink_arrival $pin $scene]
    if { [llength $arrival] != 2 } {
      utl::error FLW 244 "no clock reaches [get_full_name $pin]"
    }
    if { $clock ne "" && [lindex $arrival 0] ne $clock } {
      utl::error FLW 245 "$branch carries both $clock and [lindex $arrival 0]"
    }
    set clock [lindex $arrival 0]
    if { ![dict exists $nominal $clock] } {
      utl::error FLW 246 "$clock reaches no register, so $branch has no nominal latency"
    }
    dict lappend macro_arrivals $clock [lindex $arrival 1]
    lappend offsets [expr { [lindex $arrival 1] - [dict get $nominal $clock] }]
    lappend names [get_full_name $pin]

    # checked inputs and read outputs of this clock pin, from the macro's timing arcs
    foreach edge [get_timing_edges -from $pin] {
      set to [get_property $edge to_pin]
      if { [get_property $to direction] eq "input" } {
        dict set into [get_full_name $to] $to
      } else {
        dict set read_pins [get_full_name $pin] $pin
      }
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr counted
    }
  }

  row $branch clock $clock
  row $branch tap [join [concat $delays [list [$tap getName]]] " > "]
  row $branch source [get_full_name [sta_pin $source]]

  # clock arrivals along the branch's head, to split its lead into delay cells, tap and tree
  foreach { figure iterm } [list source_arrival $source tap_in_arrival [$tap findITerm A] \
      tap_out_arrival [$tap findITerm Y]] {
    set arrival [clock_sink_arrival [sta_pin $iterm] $scene]
    if { [llength $arrival] != 2 } {
      utl::error FLW 248 "no clock reaches [get_full_name [sta_pin $iterm]]"
    }
    row $branch $figure [format %.1f [lindex $arrival 1]]
  }
  row $branch pins [join $names " "]
  row $branch offset_min [format %.1f [tcl::mathfunc::min {*}$offsets]]
  row $branch offset_max [format %.1f [tcl::mathfunc::max {*}$offsets]]
  row $branch setup_into [worst_slack -to [dict values $into] -path_delay max]
  row $branch hold_into [worst_slack -to [dict values $into] -path_delay min]
  if { [dict size $read_pins] } {
    set from [dict values $read_pins]
    set setup_out [worst_slack -from $from -path_delay max]
    set hold_out [worst_slack -from $from -path_delay min]
    # a read port with no timed path out is a gap in the report, not a pass
    row $branch setup_out [expr { $setup_out eq "none" ? "missing" : $setup_out }]
    row $branch hold_out [expr { $hold_out eq "none" ? "missing" : $hold_out }]
  } else {
    row $branch setup_out none
    row $branch hold_out none
  }
}

# every macro clock pin must sit on a branch
set total [llength [macro_clock_iterms]]
if { $counted != $total } {
  utl::error FLW 247 "$counted of $total macro clock pins lie on a macro_clock_branch net"
}
if { [dict size $branch_registers] == 0 } {
  utl::error FLW 249 "no register on a port_clock_branch net"
}

# register skew and insertion delay by clock
dict for { clock arrivals } $registers {
  set all $arrivals
  if { [dict exists $macro_arrivals $clock] } {
    set all [concat $all [dict get $macro_arrivals $clock]]
  }
  row $clock registers [llength $arrivals]
  row $clock nominal [format %.1f [dict get $nominal $clock]]
  row $clock skew [format %.1f [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
  row $clock insertion [format %.1f [tcl::mathfunc::max {*}$all]]
}
close $out
file rename -force $::env(SKEW_TSV).part $::env(SKEW_TSV)
puts "skew figures written to $::env(SKEW_TSV)"
