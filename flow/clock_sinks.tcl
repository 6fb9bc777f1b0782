# clock arrival of a sink, midway between the early and late arrival of the rising edge, in ps
proc clock_sink_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    return [list $clock [expr { ($early + $late) / 2.0 }]]
  }
  return {}
}

# macro clock pins, found by the pin type of the macro's LEF
proc macro_clock_iterms { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc sta_pin { iterm } {
  return [get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# register clock pins of a clock; clock gates and macros are no registers of the tree
proc register_clock_pins { clock } {
  if { ![info exists ::macro_names] } {
    set ::macro_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        dict set ::macro_names [string map {\\ ""} [$inst getName]] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { ![dict exists $::macro_names [get_full_name [$pin instance]]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# mean register latency of a clock at a corner
proc nominal_latency { clock corner } {
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set arrival [clock_sink_arrival $pin $corner]
    if { [llength $arrival] == 2 } {
      set total [expr { $total + [lindex $arrival 1] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 211 "no register of $clock has a clock arrival at $corner"
  }
  return [expr { $total / $count }]
}
