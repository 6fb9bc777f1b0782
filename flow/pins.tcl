source $::env(FLOORPLAN_PARAMS)

set block [ord::get_db_block]
set placed 0
foreach pin $floorplan_pins {
  lassign $pin name edge layer x y
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 101 "port $name of the pin plan is not in the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}

# every port needs a planned place
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" || [$bterm getFirstPinPlacementStatus] == "UNPLACED" } {
    utl::error FLW 102 "port [$bterm getName] has no place in the pin plan"
  }
}
utl::info FLW 103 "$placed pins placed"

# hand-off pin order, read back from the database
set dbu [$block getDbUnitsPerMicron]
set edges [dict create]
foreach pin $floorplan_pins {
  dict set edges [lindex $pin 0] [lindex $pin 1]
}
set csv [open $::env(PIN_ORDER_FILE) w]
puts $csv "port,edge,layer,x_um,y_um"
set rows {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lappend rows [list [$bterm getName] [dict get $edges [$bterm getName]] [[$box getTechLayer] getName] $x $y]
}
# west and east from the north, north from the west
proc pin_order_key { row } {
  lassign $row name edge layer x y
  set rank [dict get {north 0 west 1 east 2} $edge]
  if { $edge == "north" } {
    return [format "%d %012.4f" $rank $x]
  }
  return [format "%d %012.4f" $rank [expr { 100000.0 - $y }]]
}
foreach row [lsort -command { apply { { a b } { string compare [pin_order_key $a] [pin_order_key $b] } } } $rows] {
  lassign $row name edge layer x y
  puts $csv [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $csv
