# functional patch of a routed layout: new cones in, dead gates out, new cells placed between
# locked ones, and the touched nets routed again
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set touched [dict create]
set swept_start {}
set added {}
set removed {}

proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 301 "no cell $name"
  }
  return $master
}

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 302 "no instance $name in the layout"
  }
  return $inst
}

proc eco_touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] $net
  }
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the layout's net for a reference of the patch
proc eco_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    pin {
      set iterm [[eco_inst $name] findITerm $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 303 "no pin $pin on $name"
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "$::prefix\_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" } {
        utl::error FLW 304 "no port $name"
      }
      set net [$bterm getNet]
    }
    net {
      set net [$block findNet $name]
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 305 "no net for $reference"
  }
  return $net
}

remove_fillers
global_route -start_incremental

# new cones
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master
  if { [regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt] } {
    set master "SDFH${size}_ASAP7_75t_$vt"
  }
  lappend added [odb::dbInst_create $block [eco_master $master] $name]
}
foreach connection $eco_connections {
  lassign $connection name pin reference
  set net [eco_net $reference]
  [[eco_inst $name] findITerm $pin] connect $net
  eco_touch $net
}

# changed registers take their new cones
foreach rewire $eco_rewires {
  lassign $rewire name pin reference
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  set net [eco_net $reference]
  if { $old == $net } {
    continue
  }
  if { $old != "NULL" } {
    $iterm disconnect
    eco_touch $old
    lappend swept_start [$old getName]
  }
  $iterm connect $net
  eco_touch $net
}

# first places: each new cell at the mean of the placed cells that it shares nets with
set unplaced $added
for { set pass 0 } { $pass < 20 && [llength $unplaced] > 0 } { incr pass } {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer != $inst && [$peer isPlaced] } {
          lassign [eco_center $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] == 0 } {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
      [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 306 "[llength $unplaced] new cells share no net with a placed cell"
}

# scan chains
set chain_rows {}
set chain_file [open $::env(ECO_SCAN_ORDER_IN)]
gets $chain_file
while { [gets $chain_file line] >= 0 } {
  lappend chain_rows [split $line ,]
}
close $chain_file
set chain_of [dict create]
foreach row $chain_rows {
  lassign $row chain position flop
  dict set chain_of $flop $chain
}
set chains [dict create]
foreach row $chain_rows {
  lassign $row chain position flop
  dict lappend chains $chain $flop
}

# the flop that a chain position feeds: the next flop's SI, or the chain's end driver
proc eco_chain_sink { chain index } {
  set order [dict get $::chains $chain]
  if { $index + 1 < [llength $order] } {
    return [[eco_inst [lindex $order [expr { $index + 1 }]]] findITerm SI]
  }
  return [[eco_inst "scan_out${chain}_driver0"] findITerm A]
}

# a new register joins the clock of its nearest peer and the chain of the nearest flop of that
# chain. Every flop inverts the chain, so an inverter behind the new flop keeps its polarity.
set inverter [eco_master INVx2_ASAP7_75t_L]
set inserted 0
foreach entry $eco_new_registers {
  set flop [eco_inst [lindex $entry 0]]
  lassign [eco_center $flop] x y
  set best ""
  foreach peer_name [lrange $entry 1 end] {
    set peer [$block findInst $peer_name]
    if { $peer == "NULL" } {
      continue
    }
    lassign [eco_center $peer] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $peer
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 307 "no clock peer for [$flop getName] in the layout"
  }
  set clock [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  eco_touch $clock
  set chain [dict get $chain_of [$best getName]]
  set order [dict get $chains $chain]
  set nearest -1
  set index 0
  foreach member $order {
    lassign [eco_center [eco_inst $member]] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $nearest < 0 || $distance < $nearest_distance } {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set before [eco_inst [lindex $order $nearest]]
  set enable [[$before findITerm SE] getNet]
  set kept [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$flop findITerm SE] connect $enable
  $enable setDoNotTouch $kept
  eco_touch $enable
  set sink [eco_chain_sink $chain $nearest]
  set shift [$sink getNet]
  $sink disconnect
  [$flop findITerm SI] connect $shift
  set output [[$flop findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "${prefix}_scan_q$inserted"]
    [$flop findITerm QN] connect $output
  }
  set turn [odb::dbInst_create $block $inverter "${prefix}_scan_inv$inserted"]
  set turned [odb::dbNet_create $block "${prefix}_scan_net$inserted"]
  [$turn findITerm A] connect $output
  [$turn findITerm Y] connect $turned
  $sink connect $turned
  $turn setLocation $x $y
  $turn setPlacementStatus PLACED
  lappend added $turn
  foreach net [list $shift $output $turned] {
    eco_touch $net
  }
  dict set chains $chain [linsert $order [expr { $nearest + 1 }] [$flop getName]]
  dict set chain_of [$flop getName] $chain
  incr inserted
}

# a removed register leaves its chain through an inverter, which keeps the polarity
foreach name $eco_removed_registers {
  set flop [eco_inst $name]
  set chain [dict get $chain_of $name]
  set order [dict get $chains $chain]
  set index [lsearch -exact $order $name]
  set sink [eco_chain_sink $chain $index]
  set shift [[$flop findITerm SI] getNet]
  eco_touch [$sink getNet]
  $sink disconnect
  set turn [odb::dbInst_create $block $inverter "${prefix}_scan_inv$inserted"]
  set turned [odb::dbNet_create $block "${prefix}_scan_net$inserted"]
  [$turn findITerm A] connect $shift
  [$turn findITerm Y] connect $turned
  $sink connect $turned
  lassign [eco_center [$sink getInst]] x y
  $turn setLocation $x $y
  $turn setPlacementStatus PLACED
  lappend added $turn
  eco_touch $shift
  eco_touch $turned
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      eco_touch $net
      lappend swept_start [$net getName]
    }
  }
  lappend removed "$name [[$flop getMaster] getName]"
  odb::dbInst_destroy $flop
  dict set chains $chain [lreplace $order $index $index]
  incr inserted
}

# dead gates: drivers whose nets lost every load, back through their inputs; registers, macros,
# clock and scan_en tree cells and ties that still drive something stay
set work $swept_start
while { [llength $work] > 0 } {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  if { $driver ne "" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
        incr outputs
      }
    }
    if { $outputs > 0 } {
      $driver disconnect
    } else {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input != "NULL" && [$input getSigType] == "SIGNAL" } {
          lappend work [$input getName]
          eco_touch $input
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}

# spare cells
if { [info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne "" } {
  source $::env(ECO_SPARES)
}

# only new cells move: the others are locked around the legalization
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# touched nets lose their wires and are routed again
set rerouted 0
dict for {name net} $touched {
  if { [$block findNet $name] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $::env(ECO_DRC) -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# scan chain lists of the patched layout
set order_file [open $::env(ECO_SCAN_ORDER_OUT) w]
puts $order_file "chain,position,flop"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach flop [dict get $chains $chain] {
    puts $order_file "$chain,$position,$flop"
    incr position
  }
}
close $order_file
set in [open $::env(ECO_SCAN_CHAINS_IN)]
set out [open $::env(ECO_SCAN_CHAINS_OUT) w]
puts $out [gets $in]
while { [gets $in line] >= 0 } {
  set fields [split $line ,]
  set chain [lindex $fields 0]
  set order [dict get $chains $chain]
  lset fields 2 [llength $order]
  lset fields 3 [lindex $order 0]
  lset fields 4 [lindex $order end]
  puts $out [join $fields ,]
}
close $in
close $out

set report [open $::env(ECO_CELLS) w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed $entry"
}
close $report
utl::info FLW 308 "patch: [llength $added] cells added, [llength $removed] removed, $rerouted nets routed again"
