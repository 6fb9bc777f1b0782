# spare gates for later metal-only changes, in clusters on a grid over the logic between the macros.
# Inputs are tied low from the cluster's own tie cell and outputs stay open. Every spare and tie net
# is dont_touch, so that repair neither sizes nor removes them, and detailed placement legalizes
# them with the rest.
set spare_block [ord::get_db_block]
set spare_clusters $::env(SPARE_CLUSTERS)
set spare_kinds {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L BUFx4f_ASAP7_75t_L
}
set spare_db [ord::get_db]
set spare_core [$spare_block getCoreArea]
set spare_keepout [expr { 3 * [$spare_block getDbUnitsPerMicron] }]

# free points of a 24 x 32 grid, outside the macros and their halo
set spare_macros {}
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend spare_macros [$inst getBBox]
  }
}
set spare_columns 24
set spare_rows 32
set step_x [expr { ([$spare_core xMax] - [$spare_core xMin]) / $spare_columns }]
set step_y [expr { ([$spare_core yMax] - [$spare_core yMin]) / $spare_rows }]
set spare_sites {}
for { set row 0 } { $row < $spare_rows } { incr row } {
  for { set column 0 } { $column < $spare_columns } { incr column } {
    set x [expr { [$spare_core xMin] + int(($column + 0.5) * $step_x) }]
    set y [expr { [$spare_core yMin] + int(($row + 0.5) * $step_y) }]
    set free 1
    foreach box $spare_macros {
      if { $x > [$box xMin] - $spare_keepout && $x < [$box xMax] + $spare_keepout &&
           $y > [$box yMin] - $spare_keepout && $y < [$box yMax] + $spare_keepout } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend spare_sites [list $x $y]
    }
  }
}
if { [llength $spare_sites] < $spare_clusters } {
  utl::error FLW 321 "only [llength $spare_sites] free points for $spare_clusters spare clusters"
}

# clusters spread evenly over the free points
set spare_count 0
for { set cluster 0 } { $cluster < $spare_clusters } { incr cluster } {
  lassign [lindex $spare_sites [expr { int($cluster * [llength $spare_sites] / double($spare_clusters)) }]] x y
  set tie [odb::dbInst_create $spare_block [$spare_db findMaster TIELOx1_ASAP7_75t_L] "spare${cluster}_tie"]
  set net [odb::dbNet_create $spare_block "spare${cluster}_low"]
  [$tie findITerm L] connect $net
  set members [list $tie]
  set index 0
  foreach kind $spare_kinds {
    set inst [odb::dbInst_create $spare_block [$spare_db findMaster $kind] "spare${cluster}_$index"]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      }
    }
    lappend members $inst
    incr index
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr spare_count
  }
  $net setDoNotTouch 1
}
utl::info FLW 322 "$spare_count spare cells in $spare_clusters clusters"

