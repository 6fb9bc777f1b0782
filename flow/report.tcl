define_corners slow fast
foreach lib $::env(PNR_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(PNR_DB)
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)
estimate_parasitics -placement

# slack by clock: setup at the slow corner, hold at the fast one
proc clock_slack { clock corner delay } {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [get_property $path slack] }]
  }
  set worst ""
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts [format "%-9s %-5s %-4s worst %8.1f ps  total %10.1f ps  failing %6d" $clock $corner $delay $worst $total [llength $paths]]
}

puts "slack (ps, placed, ideal clocks, 5% derate and uncertainty from the constraints)"
foreach clock {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3} {
  clock_slack $clock slow max
}
foreach clock {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3} {
  clock_slack $clock fast min
}

# cells by threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^TAPCELL} [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {_SL$} [$master getName]] } {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr { 100.0 * $slvt / $cells }]]
puts [format "cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.1f%%" [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]

puts "\nworst setup paths, clk_core, slow corner"
report_checks -to [get_clocks clk_core] -path_delay max -corner slow -path_group clk_core -group_path_count 5 -fields {fanout cap slew}
puts "\nworst setup paths, receive clocks, slow corner"
report_checks -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}] -path_delay max -corner slow -group_path_count 2
puts "\nworst hold path, fast corner"
report_checks -path_delay min -corner fast
