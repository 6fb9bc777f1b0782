# the routed netlist with its SPEF at one corner, against the written constraints
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design bellis_gmp
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# the port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc worst { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set inputs [lmap port [all_inputs] { get_name $port }]
set inputs [lsearch -all -inline -not -regexp $inputs {^(clk_|rst_|scan_|test_mode)}]
set outputs [lmap port [all_outputs] { get_name $port }]
set outputs [lsearch -all -inline -not -regexp $outputs {^scan_}]
set out [open $::env(VIEWS_STA_OUT) w]
foreach delay { max min } {
  puts $out [format "worst %s %.2f" $delay [worst [find_timing_paths -path_delay $delay -group_path_count 1]]]
  set paths [find_timing_paths -from [get_ports $inputs] -path_delay $delay -group_path_count 1]
  puts $out [format "inputs %s %.2f" $delay [worst $paths]]
  set paths [find_timing_paths -to [get_ports $outputs] -path_delay $delay -group_path_count 1]
  puts $out [format "outputs %s %.2f" $delay [worst $paths]]
  set paths [find_timing_paths -from [get_ports {cfg_in_*}] -path_delay $delay -group_path_count 1]
  puts $out [format "cfg_inputs %s %.2f" $delay [worst $paths]]
}
foreach clock [all_clocks] {
  puts $out [format "arrival %s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $out
