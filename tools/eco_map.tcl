lassign $argv top source netlist liberty_dir cells budget

# the cells that a spare kind or a spare flop can serve, at the slow corner
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use $cells
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -per_port

# the ports' arrival and required times are those of their pins in the start layout
read_rtl -top $top $source
read_sdc $budget
synthesize -effort high
write_netlist -flat -noattr $netlist
report_cell_usage -flat
report_checks -path_count 8
