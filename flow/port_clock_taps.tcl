source $::env(BELLIS_ROOT)/flow/clock_sinks.tcl

set block [ord::get_db_block]
set offset $::env(PORT_CLOCK_OFFSET)
set tolerance $::env(PORT_CLOCK_TOLERANCE)
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# one branch for each root net, hung on it ahead of the register tree like the macro branches
set branches [dict create]
foreach entry $::port_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend branches $net_name [list $inst_name $pin_name]
}

set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
set branch_nets {}
set schedule {}
dict for { net_name pins } $branches {
  set root [$block findNet $net_name]
  if { $root eq "NULL" || [$root getFirstOutput] eq "NULL" } {
    utl::error FLW 231 "clock net $net_name is gone or undriven after the tree"
  }
  set clock [lindex [clock_sink_arrival [sta_pin [$root getFirstOutput]] slow] 0]
  if { $clock eq "" } {
    utl::error FLW 232 "no clock reaches $net_name"
  }

  # the tap stands at the middle of its registers, next to the north pins
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    lappend iterms [$inst findITerm $pin_name]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master "port_clock_tap_$index"]
  set net [odb::dbNet_create $block "port_clock_branch_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend branch_nets [$net getName]
  lappend schedule [list $buffer $clock $iterms]
  incr index
}

clock_tree_synthesis {*}$::env(MACRO_CLOCK_CTS_ARGS) -clk_nets $branch_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc port_branch_offset { item } {
  lassign $item buffer clock iterms
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [lindex [clock_sink_arrival [sta_pin $iterm] slow] 1] }]
  }
  return [expr { $total / [llength $iterms] - [nominal_latency $clock slow] }]
}

# delay cells at the tap until the branch lies inside its window
set delays [dict create]
foreach item $schedule {
  lassign $item buffer clock iterms
  dict set delays $buffer {}
  for { set step 0 } { $step < 12 } { incr step } {
    if { [port_branch_offset $item] >= -$offset - $tolerance } {
      break
    }
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_DELAY) -load_pins [sta_pin [$buffer findITerm A]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name port_clock_delay -net_name port_clock_delay_net
    dict lappend delays $buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
  }
}

# hold the branches as built
foreach item $schedule {
  lassign $item buffer clock iterms
  set cells [concat [list $buffer] [dict get $delays $buffer]]
  set front [list [[$buffer findITerm Y] getNet]]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$iterm isInputSignal] && [$master getName] ne "" && [string match "BUF*" [$master getName]] } {
          lappend cells $inst
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
  foreach cell $cells {
    set_dont_touch [get_cells [list [$cell getName]]]
  }
  set offset_now [port_branch_offset $item]
  if { $offset_now < -$offset - $tolerance || $offset_now > -$offset + $tolerance } {
    utl::error FLW 234 [format "%s north input branch at %+.1f ps, outside %d +/- %d ps" \
      $clock $offset_now -$offset $tolerance]
  }
  utl::info FLW 233 [format "%s north input branch: %d registers, %d cells, %+.1f ps from the register mean at the slow corner" \
    $clock [llength $iterms] [llength $cells] $offset_now]
}
