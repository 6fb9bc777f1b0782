# metal-only ECO: spare cells wired by the edit script, and only the touched nets routed again
read_db $::env(ECO_DB)
source $::env(BELLIS_ROOT)/flow/fastroute.tcl
set block [ord::get_db_block]
set touched [dict create]

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 331 "no instance $name in the layout"
  }
  return $inst
}

proc eco_iterm { name pin } {
  set iterm [[eco_inst $name] findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 332 "no pin $pin on $name"
  }
  return $iterm
}

proc eco_pin_net { name pin } {
  set net [[eco_iterm $name $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 333 "pin $pin of $name is open"
  }
  return $net
}

proc eco_new_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 334 "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  dict set ::touched $name $net
  return $net
}

proc eco_low { cluster } {
  set net [[ord::get_db_block] findNet "${cluster}_low"]
  if { $net == "NULL" } {
    utl::error FLW 335 "no tie net ${cluster}_low"
  }
  return $net
}

# the pins that a moved net drives must still be those that the edit script was written for
proc eco_check_loads { name pin expected } {
  set driver [eco_iterm $name $pin]
  set net [eco_pin_net $name $pin]
  if { [llength [$net getBTerms]] > 0 } {
    utl::error FLW 338 "net [$net getName] on $name/$pin reaches a port"
  }
  set found {}
  foreach iterm [$net getITerms] {
    set load_pin [[$iterm getMTerm] getName]
    if { $iterm == $driver || $load_pin in {SI} } {
      continue
    }
    lappend found [list [[$iterm getInst] getName] $load_pin]
  }
  if { [lsort $found] ne [lsort $expected] } {
    utl::error FLW 339 "loads of [$net getName] are [lsort $found], not [lsort $expected]"
  }
}

# root of a clock pin's tree, up through cells with one clock input, as in flow/eco_spares.py
proc eco_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set above ""
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set clock_inputs {}
      foreach input [[$driver getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK" } {
          lappend clock_inputs [$input getNet]
        }
      }
      if { [llength $clock_inputs] == 1 } {
        set above [lindex $clock_inputs 0]
      }
    }
    if { $above eq "" } {
      return $net
    }
    set net $above
  }
  return $net
}

# a spare flop serves a register only on the clock tree of the register's bound clock pin
proc eco_check_clock { flop name pin } {
  set spare [eco_root_name [eco_iterm $flop CLK]]
  set bound [eco_root_name [eco_iterm $name $pin]]
  if { $spare ne $bound } {
    utl::error FLW 330 "$flop hangs on the clock tree of $spare, $name/$pin on that of $bound"
  }
  utl::info FLW 329 "$flop and $name/$pin share the clock tree of $spare"
}

proc eco_root_name { iterm } {
  set root [eco_clock_root $iterm]
  if { $root eq "NULL" } {
    utl::error FLW 328 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
  }
  return [$root getName]
}

# Spares and their tie nets are dont_touch, which refuses a new connection, so the flag is lifted
# around each one and set again.
proc eco_connect { name pin net } {
  set inst [eco_inst $name]
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if { $old == $net } {
    return
  }
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if { $changed != "NULL" } {
      dict set kept_net [$changed getName] [$changed isDoNotTouch]
      $changed setDoNotTouch 0
      dict set ::touched [$changed getName] $changed
    }
  }
  if { $old != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  foreach changed [list $old $net] {
    if { $changed != "NULL" } {
      $changed setDoNotTouch [dict get $kept_net [$changed getName]]
    }
  }
  $inst setDoNotTouch $kept_inst
}

# edits
global_route -start_incremental
source $::env(ECO_EDITS)

# touched nets lose their wires and are routed again
set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
if { [info exists ::env(ECO_CLEARED)] && $::env(ECO_CLEARED) ne "" } {
  foreach name $::env(ECO_CLEARED) {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 336 "no net $name to clear"
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set out [open $::env(ECO_REROUTED) w]
puts $out [join [lsort $rerouted] \n]
close $out
utl::info FLW 337 "[llength $rerouted] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas
drt::check_drc -output_file $::env(ECO_DRC).check
write_db $::env(ECO_OUT)
