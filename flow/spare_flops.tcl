# spare flops for later metal-only changes, of the plain flop kind that synthesis maps to and outside
# the scan chains. Each has D tied low from a tie cell of its own, QN open and its clock pin on the
# clock root of its domain, so that the tree builder balances it with the domain's registers.
set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster $::env(SPARE_FLOP_CELL)]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
if { $flop_master eq "NULL" } {
  utl::error FLW 361 "no cell $::env(SPARE_FLOP_CELL)"
}
set domains {core clk_core rx0 clk_rx0 rx1 clk_rx1 rx2 clk_rx2 rx3 clk_rx3}

proc spare_is_register { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                 && ![string match ICG* [$master getName]] }]
}

proc spare_is_input { iterm } {
  return [expr { [[$iterm getMTerm] getIoType] eq "INPUT" }]
}

# clock root: the first net behind the port, through its buffer and clock mux, with register clock pins
proc spare_clock_root { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 362 "no clock port $port"
  }
  set front [list [$bterm getNet]]
  for { set level 0 } { $level < 6 && [llength $front] } { incr level } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![spare_is_input $iterm] } {
          continue
        }
        set inst [$iterm getInst]
        if { [spare_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
          return $net
        }
        if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
          continue
        }
        if { [$inst getFirstOutput] ne "NULL" } {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
  utl::error FLW 363 "no register clock pin within six cells of $port"
}

# registers of a domain, behind its root directly or through clock gates, as x y pairs in dbu
proc spare_domain_places { root } {
  set places {}
  set front [list $root]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![spare_is_input $iterm] || [[$iterm getMTerm] getName] ne "CLK" } {
          continue
        }
        set inst [$iterm getInst]
        if { [spare_is_register $inst] } {
          lappend places [$inst getLocation]
        } elseif { [string match ICG* [[$inst getMaster] getName]] } {
          set gated [[$inst findITerm GCLK] getNet]
          if { $gated ne "NULL" } {
            lappend next $gated
          }
        }
      }
    }
    set front $next
  }
  return $places
}

# flop and tie cell at a point, the clock pin on the domain root
proc spare_flop_add { block flop_master tie_master name root x y } {
  set flop [odb::dbInst_create $block $flop_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set low [odb::dbNet_create $block "${name}_low"]
  [$tie findITerm L] connect $low
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $root
  foreach inst [list $flop $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
}

set roots [dict create]
set places [dict create]
foreach { domain port } $domains {
  set root [spare_clock_root $block $port]
  dict set roots $domain $root
  dict set places $domain [spare_domain_places $root]
  utl::info FLW 364 "$domain: clock root [$root getName], [llength [dict get $places $domain]] registers"
}

# flops spread over the registers of each domain
# Each domain's registers are halved across their longer extent, again and again, into as many
# parts as the domain has spare flops. Each flop goes onto the register, of the 32 nearest to the
# mean of its part, with the most registers of the part within 4 um, so that a part split between
# two areas doesn't leave its flop on a lone register between them. Core flops are not tied to the
# spare clusters, because the receive registers fill the west strips and the deskew channels and
# only 35 of the 90 clusters have a core majority among their 32 nearest registers. Names follow
# the places from west to east, so that a name keeps its place from one run to the next.
proc spare_bisect { places count } {
  if { $count == 1 } {
    return [list $places]
  }
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $places]
  set first [expr { $count / 2 }]
  set split [expr { [llength $sorted] * $first / $count }]
  return [concat [spare_bisect [lrange $sorted 0 [expr { $split - 1 }]] $first] \
            [spare_bisect [lrange $sorted $split end] [expr { $count - $first }]]]
}

proc spare_flop_places { places count radius } {
  set chosen {}
  foreach part [spare_bisect $places $count] {
    set mean_x [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $part { lindex $place 0 }]]] / [llength $part] }]
    set mean_y [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $part { lindex $place 1 }]]] / [llength $part] }]
    set near {}
    foreach place $part {
      lappend near [list [expr { abs([lindex $place 0] - $mean_x) + abs([lindex $place 1] - $mean_y) }] $place]
    }
    set best {}
    set best_count -1
    foreach entry [lrange [lsort -real -index 0 $near] 0 31] {
      lassign [lindex $entry 1] x y
      set around 0
      foreach place $part {
        if { abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $radius } {
          incr around
        }
      }
      if { $around > $best_count } {
        set best [list $x $y]
        set best_count $around
      }
    }
    lappend chosen $best
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $chosen]]
}

set counts [dict create core $::env(SPARE_CORE_FLOPS)]
foreach domain {rx0 rx1 rx2 rx3} {
  dict set counts $domain $::env(SPARE_RECEIVE_FLOPS)
}
set radius [expr { 4 * [$block getDbUnitsPerMicron] }]
set added 0
dict for { domain count } $counts {
  set registers [dict get $places $domain]
  if { [llength $registers] < $count } {
    utl::error FLW 365 "$domain has [llength $registers] registers, fewer than $count spare flops"
  }
  set index 0
  foreach place [spare_flop_places $registers $count $radius] {
    lassign $place x y
    spare_flop_add $block $flop_master $tie_master "spare_flop_${domain}_$index" [dict get $roots $domain] $x $y
    incr index
    incr added
  }
}
utl::info FLW 366 "$added spare flops: [join [lmap { domain count } $counts { list $domain $count }] {, }]"
