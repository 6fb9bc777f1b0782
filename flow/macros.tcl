source $::env(FLOORPLAN_PARAMS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# planned sites by kind, phy and bank
set sites [dict create]
foreach macro $floorplan_macros {
  lassign $macro kind phy bank x y orient
  dict set sites "$kind $phy $bank" [list $x $y $orient]
}

# find the macros by master and take phy and bank from the name
set placed [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $floorplan_macro_master } {
    continue
  }
  set name [$inst getName]
  if { [regexp {gen_phy\W*(\d+)\W.*u_deskew_buffer\W.*gen_bank\W*(\d+)\W} $name -> phy bank] } {
    set key "deskew $phy $bank"
  } elseif { [regexp {u_elastic_buffer\W.*gen_bank\W*(\d+)\W} $name -> bank] } {
    set key "elastic - $bank"
  } else {
    utl::error FLW 111 "macro $name fits no planned site"
  }
  if { ![dict exists $sites $key] || [dict exists $placed $key] } {
    utl::error FLW 112 "macro $name ($key) has no free planned site"
  }
  lassign [dict get $sites $key] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $key $name
}
if { [dict size $placed] != [dict size $sites] } {
  utl::error FLW 113 "[dict size $placed] macros found for [dict size $sites] planned sites"
}
utl::info FLW 114 "[dict size $placed] macros placed"

# pair channels: the write and read registers of each deskew bank sit in the channel of its pair.
# A bus that spans the four banks is split by bit index; the row tag store and buses of other
# widths are shared between the two channels in name order.
proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [regexp {^(SDF|DFF)} $master]
}

set buses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {gen_phy\W*(\d+)\W+u_deskew_buffer\.(.*)$} $name -> phy local] || ![is_register $inst] } {
    continue
  }
  if { [regexp $floorplan_channel_exclude $local] } {
    continue
  }
  set local [regsub {\$.*$} $local ""]
  if { [regexp {^(.*)\[(\d+)\]$} $local -> base bit] } {
    dict lappend buses "$phy $base" [list $bit $inst]
  } else {
    dict lappend buses "$phy $local" [list 0 $inst]
  }
}

set members [dict create]
dict for { key bits } $buses {
  lassign $key phy base
  set width [llength $bits]
  if { [regexp {gen_bank\W*(\d+)\W} $base -> bank] } {
    foreach bit $bits {
      dict lappend members "$phy [expr { $bank / 2 }]" [lindex $bit 1]
    }
  } elseif { $width % 4 == 0 } {
    foreach bit $bits {
      set bank [expr { [lindex $bit 0] * 4 / $width }]
      dict lappend members "$phy [expr { $bank / 2 }]" [lindex $bit 1]
    }
  } else {
    foreach bit $bits {
      dict lappend members "$phy shared" [lindex $bit 1]
    }
  }
}

foreach phy [lsort -unique [lmap key [dict keys $members] { lindex $key 0 }]] {
  if { ![dict exists $members "$phy shared"] } {
    continue
  }
  set shared [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [dict get $members "$phy shared"]]
  set half [expr { [llength $shared] / 2 }]
  foreach inst [lrange $shared 0 [expr { $half - 1 }]] {
    dict lappend members "$phy 0" $inst
  }
  foreach inst [lrange $shared $half end] {
    dict lappend members "$phy 1" $inst
  }
}

foreach channel $floorplan_channels {
  lassign $channel phy pair banks box
  lassign $box x1 y1 x2 y2
  set name "channel_phy${phy}_pair${pair}"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set insts {}
  if { [dict exists $members "$phy $pair"] } {
    set insts [dict get $members "$phy $pair"]
  }
  if { [llength $insts] == 0 } {
    utl::error FLW 117 "$name holds no registers"
  }
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  set room [expr { ($x2 - $x1 - 2 * [lindex $floorplan_halo 0]) * ($y2 - $y1) }]
  set fill [expr { $area / $room }]
  utl::info FLW 115 [format "%s: %d registers, %.1f um2 in %.1f um2 (%.0f%%)" \
    $name [llength $insts] $area $room [expr { 100 * $fill }]]
  if { $fill > 0.8 } {
    utl::error FLW 116 "$name is too full to place"
  }
}
