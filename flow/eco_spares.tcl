# spare gates for later metal-only changes, in clusters spread over the logic between the macros.
# Inputs are tied low from the cluster's own tie cell, outputs stay open, and every spare and tie
# net is dont_touch, so that repair neither sizes nor removes them.
set spare_kinds {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L BUFx4f_ASAP7_75t_L
}
set spare_clusters $::env(ECO_SPARE_CLUSTERS)
set spare_tie [eco_master TIELOx1_ASAP7_75t_L]
set core [$block getCoreArea]
set keepout [expr { 3 * $dbu }]

# sites of a fine grid outside the macros and their halo
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set sites {}
set columns 24
set rows 32
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set step_x [expr { ([$core xMax] - [$core xMin]) / $columns }]
    set step_y [expr { ([$core yMax] - [$core yMin]) / $rows }]
    set x [expr { [$core xMin] + int(($column + 0.5) * $step_x) }]
    set y [expr { [$core yMin] + int(($row + 0.5) * $step_y) }]
    set free 1
    foreach box $macros {
      if { $x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout &&
           $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend sites [list $x $y]
    }
  }
}
if { [llength $sites] < $spare_clusters } {
  utl::error FLW 321 "only [llength $sites] free sites for $spare_clusters spare clusters"
}

set spare_count 0
for { set cluster 0 } { $cluster < $spare_clusters } { incr cluster } {
  lassign [lindex $sites [expr { int($cluster * [llength $sites] / double($spare_clusters)) }]] x y
  set tie [odb::dbInst_create $block $spare_tie "spare${cluster}_tie"]
  set net [odb::dbNet_create $block "spare${cluster}_low"]
  [$tie findITerm L] connect $net
  set members [list $tie]
  set index 0
  foreach kind $spare_kinds {
    set inst [odb::dbInst_create $block [eco_master $kind] "spare${cluster}_$index"]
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
    lappend added $inst
    incr spare_count
  }
  $net setDoNotTouch 1
  eco_touch $net
}
utl::info FLW 322 "$spare_count spare cells in $spare_clusters clusters"
