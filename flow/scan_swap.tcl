set block [ord::get_db_block]
set db [ord::get_db]

# each plain flop takes the scan flop of its edge and drive; the x4 flops have Q where
# the scan flop has QN only, so they get an inverter behind them
set twins {
  DFFHQNx1 {SDFHx1 QN}
  DFFHQNx2 {SDFHx2 QN}
  DFFHQNx3 {SDFHx3 QN}
  DFFHQx4 {SDFHx4 Q}
  DFFLQNx1 {SDFLx1 QN}
  DFFLQNx2 {SDFLx2 QN}
  DFFLQNx3 {SDFLx3 QN}
  DFFLQx4 {SDFLx4 Q}
}

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 121 "no scan_en net"
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 122 "no cell $name"
  }
  return $master
}

set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF\w*x\d)_ASAP7_75t_(\w+)$} $master -> base vt] } {
    continue
  }
  # reset synchronizers stay off the chains
  if { [regexp {(^|\.)u_reset_sync\w*\.} [$inst getName]] } {
    incr kept
    continue
  }
  if { ![dict exists $twins $base] } {
    utl::error FLW 124 "flop [$inst getName] ($master) has no scan twin"
  }
  lappend flops [list $inst $base $vt]
}

# scan inputs stay open until the chains are stitched after a first placement
set count 0
set inverted 0
foreach flop $flops {
  lassign $flop inst base vt
  lassign [dict get $twins $base] twin output
  set name [$inst getName]
  set new_master [find_master "${twin}_ASAP7_75t_$vt"]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $new_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if { $out != "NULL" } {
    if { $output == "QN" } {
      [$scan findITerm QN] connect $out
    } else {
      set inner [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $inner
      set inverter [odb::dbInst_create $block [find_master "INVx2_ASAP7_75t_$vt"] "${name}_q_inv"]
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $out
      incr inverted
    }
  }
  incr count
}
utl::info FLW 123 "$count flops swapped to scan flops ($inverted with an inverter), $kept reset synchronizer flops kept"
