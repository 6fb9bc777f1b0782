lassign $argv top lanes out_dir threads sdc liberty_dir macro_lib
set sources [lrange $argv 7 end]

set_thread_count $threads

# libraries at the slow corner
# the first library gives the time unit and, with its threshold, the flops and clock buffers
set corner SS
set cell_libraries {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    # flops and clock gates stay LVT, so the SLVT sequential library is left out
    if {$vt eq "SLVT" && $group eq "SEQ"} continue
    lappend cell_libraries {*}[glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
# the port driver of the constraints is an RVT buffer
lappend cell_libraries {*}[glob $liberty_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach library $cell_libraries {
  read_liberty $library
}
read_liberty $macro_lib

# cells kept out of the netlist
# DFFHQx4 and the falling-edge flops have no scan twin, and scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}

# sources
read_rtl -top $top -parameter LANES=$lanes $sources

# registers as written, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.txt
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
