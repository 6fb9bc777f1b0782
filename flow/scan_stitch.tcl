set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains by clock domain
set ::scan_clock_ports {clk_core core clk_rx0 rx0 clk_rx1 rx1 clk_rx2 rx2 clk_rx3 rx3}
set chain_plan {core {0 1 2 3 4 5 6 7} rx0 {8 9} rx1 {10 11} rx2 {12 13} rx3 {14 15}}
set ::scan_roots [dict create]

# functional clock ports behind a net, through the clock muxes and buffers, and through a
# clock gate's clock pin only (clk_test and test_mode are not functional clocks)
proc scan_clock_roots { net } {
  set key [$net getName]
  if { [dict exists $::scan_roots $key] } {
    return [dict get $::scan_roots $key]
  }
  dict set ::scan_roots $key {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if { [dict exists $::scan_clock_ports [$bterm getName]] } {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      if { [regexp {^ICG} $master] && [[$input getMTerm] getName] != "CLK" } {
        continue
      }
      lappend roots {*}[scan_clock_roots [$input getNet]]
    }
  }
  set roots [lsort -unique $roots]
  dict set ::scan_roots $key $roots
  return $roots
}

proc scan_find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 131 "no cell $name"
  }
  return $master
}

# scan flops by domain
set flops [dict create]
set by_base [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])} $master -> edge] } {
    continue
  }
  set name [$inst getName]
  if { $edge != "H" } {
    utl::error FLW 132 "$name is a falling-edge scan flop; the chains hold rising-edge flops only"
  }
  if { [regexp {(^|\.)u_reset_sync\w*\.} $name] } {
    utl::error FLW 133 "reset synchronizer flop $name is a scan flop"
  }
  set roots [scan_clock_roots [[$inst findITerm CLK] getNet]]
  if { [llength $roots] != 1 } {
    utl::error FLW 134 "$name is clocked from '$roots', not from one domain"
  }
  set domain [dict get $::scan_clock_ports [lindex $roots 0]]
  dict lappend flops $domain $inst
  dict set by_base [regsub {\$.*$} $name ""] $inst
}

# a synchronizer's first stage travels with its second stage, so that its output
# feeds only the next flop and never ends a chain
set units [dict create]
set paired 0
dict for {domain members} $flops {
  set taken [dict create]
  foreach inst $members {
    set base [regsub {\$.*$} [$inst getName] ""]
    if { [regexp {^(.*\.stage)1(\\?\[\d+\\?\])?$} $base -> stem bit] } {
      dict set taken [$inst getName] 1
      set second "${stem}2$bit"
      if { ![dict exists $by_base $second] } {
        utl::error FLW 135 "no second stage $second for [$inst getName]"
      }
      set partner [dict get $by_base $second]
      if { [lsearch -exact $members $partner] < 0 } {
        utl::error FLW 136 "[$inst getName] and its second stage lie in different domains"
      }
      dict set taken [$partner getName] 1
      lassign [$inst getLocation] x y
      dict lappend units $domain [list $x $y [list $inst $partner]]
      incr paired
    }
  }
  foreach inst $members {
    if { [dict exists $taken [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend units $domain [list $x $y [list $inst]]
  }
}

# serpentine over one strip of units in bands across y, from the top when going down
proc scan_serpentine { strip downward } {
  set count [llength $strip]
  if { $count == 0 } {
    return {}
  }
  set xs [lmap unit $strip {lindex $unit 0}]
  set ys [lmap unit $strip {lindex $unit 1}]
  set width [expr { max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set top [tcl::mathfunc::max {*}$ys]
  set band [expr { max(270.0, sqrt(2.0 * $width * $height / $count)) }]
  set keyed {}
  foreach unit $strip {
    lassign $unit x y
    set index [expr { int(($top - $y) / $band) }]
    if { !$downward } {
      set index [expr { -$index }]
    }
    set along [expr { ($index % 2) ? -$x : $x }]
    lappend keyed [list $index $along $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# each chain takes a column of its domain in x, runs down its left half and up its right
# half, so that both ends lie near the scan ports on the north edge
set chains [dict create]
dict for {domain numbers} $chain_plan {
  if { ![dict exists $units $domain] } {
    utl::error FLW 137 "no scan flops in domain $domain"
  }
  set sorted [lsort -real -index 0 [dict get $units $domain]]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set columns [llength $numbers]
  set column 0
  set filled 0
  set groups [dict create]
  foreach unit $sorted {
    set size [llength [lindex $unit 2]]
    while { $column < $columns - 1 && $filled + $size / 2.0 > double($total) * ($column + 1) / $columns } {
      incr column
    }
    dict lappend groups $column $unit
    incr filled $size
  }
  foreach number $numbers column [lsort -integer [dict keys $groups]] {
    set group [dict get $groups $column]
    set half 0
    set left_total 0
    foreach unit $group {
      incr left_total [llength [lindex $unit 2]]
    }
    set left {}
    set right {}
    foreach unit $group {
      if { $half < $left_total / 2 } {
        lappend left $unit
        incr half [llength [lindex $unit 2]]
      } else {
        lappend right $unit
      }
    }
    set order {}
    foreach unit [concat [scan_serpentine $left 1] [scan_serpentine $right 0]] {
      lappend order {*}[lindex $unit 2]
    }
    dict set chains $number [list $domain $order]
  }
}

# stitch
# The scan flops have QN only, so a chain inverts once per flop. Each chain ends in an
# inverter or a buffer by the parity of its length, and every scan_out shows its scan_in
# exactly one chain length later without inversion. The flow sets no slew limit on output
# ports and repairs no wire to them, so the way from a chain's end to its port is buffered here.
set buffer [scan_find_master BUFx4f_ASAP7_75t_R]
set inverter [scan_find_master INVx4_ASAP7_75t_R]
set output_dir $::env(SCAN_CHAIN_DIR)
file mkdir $output_dir
set csv [open $output_dir/scan_chains.csv w]
puts $csv "chain,domain,length,first,last,polarity,wire_um"
set list_file [open $output_dir/scan_chain_order.csv w]
puts $list_file "chain,position,flop"
set longest 0
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] domain order
  set length [llength $order]
  set previous [$block findNet "scan_in\[$number\]"]
  if { $previous == "NULL" } {
    utl::error FLW 138 "no scan_in\[$number\] net"
  }
  lassign [[[$block findBTerm "scan_in\[$number\]"] getBBox] ll] here_x here_y
  set wire 0
  set position 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set wire [expr { $wire + abs($x - $here_x) + abs($y - $here_y) }]
    lassign [list $x $y] here_x here_y
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      utl::error FLW 139 "[$inst getName] has its SI connected already"
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${number}_$position"]
      $qn connect $previous
    }
    puts $list_file "$number,$position,[$inst getName]"
    incr position
  }

  set port [$block findNet "scan_out\[$number\]"]
  if { $port == "NULL" } {
    utl::error FLW 140 "no scan_out\[$number\] net"
  }
  foreach iterm [$port getITerms] {
    set tie [$iterm getInst]
    if { ![regexp {^TIE} [[$tie getMaster] getName]] } {
      utl::error FLW 141 "scan_out\[$number\] is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $tie
    }
  }

  # repeaters every 60 um on the way to the port
  set last [lindex $order end]
  lassign [$last getLocation] start_x start_y
  lassign [[[$block findBTerm "scan_out\[$number\]"] getBBox] ll] end_x end_y
  set distance [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
  set repeaters [expr { int($distance / (60.0 * $dbu)) }]
  for { set index 0 } { $index <= $repeaters } { incr index } {
    set cell [expr { $index > 0 ? $buffer : ($length % 2 ? $inverter : $buffer) }]
    set driver [odb::dbInst_create $block $cell "scan_out${number}_driver$index"]
    [$driver findITerm A] connect $previous
    if { $index == $repeaters } {
      set previous $port
    } else {
      set previous [odb::dbNet_create $block "scan_out${number}_wire$index"]
    }
    [$driver findITerm Y] connect $previous
    set fraction [expr { double($index) / ($repeaters + 1) }]
    $driver setLocation [expr { int($start_x + $fraction * ($end_x - $start_x)) }] \
      [expr { int($start_y + $fraction * ($end_y - $start_y)) }]
    $driver setPlacementStatus PLACED
  }

  lassign [[[$block findBTerm "scan_out\[$number\]"] getBBox] ll] x y
  set wire [expr { ($wire + abs($x - $here_x) + abs($y - $here_y)) / double($dbu) }]
  set first [lindex $order 0]
  puts $csv "$number,$domain,$length,[$first getName],[$last getName],non-inverting,[format %.0f $wire]"
  set longest [expr { max($longest, $length) }]
  utl::info FLW 142 "scan chain $number ($domain): $length flops, [format %.0f $wire] um"
}
close $csv
close $list_file
utl::info FLW 143 "[dict size $chains] scan chains stitched, longest $longest flops, $paired synchronizer pairs kept together"
