# functional mode
# every clock mux passes its functional clock, and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# scan flops capture functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# clk_test is held low outside scan test
set_case_analysis 0 [get_ports clk_test]
# the scan inputs are held low outside scan test
set_case_analysis 0 [get_ports {scan_in[*]}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file has a typical view only, so it carries 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 640 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set core_outside [at_mean_arrival clk_core]

# odu framer, east
set_input_delay {*}$core_outside -max 290 [get_ports {odu_req odu_pos[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {odu_req odu_pos[*]}]
set_output_delay {*}$core_outside -max 320 [get_ports {odu_data[*] odu_valid odu_jc[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {odu_data[*] odu_valid odu_jc[*]}]

# configuration ring, north
set_input_delay {*}$core_outside -max 350 [get_ports {cfg_in_data[*] cfg_in_valid cfg_in_last cfg_out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {cfg_in_data[*] cfg_in_valid cfg_in_last cfg_out_ready}]
set_output_delay {*}$core_outside -max 350 [get_ports {cfg_out_data[*] cfg_out_valid cfg_out_last cfg_in_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_out_data[*] cfg_out_valid cfg_out_last cfg_in_ready}]

# core reset
# rst_core_n is asynchronous and reaches only the flops of the core reset synchronizer in this
# mode. One core period keeps the pin next to them.
set_max_delay 640 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {u_reset_sync_core.stage*}]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports rst_core_n]

# clk_rx0 to clk_rx3, 390.625 MHz at +100 ppm
create_clock -name clk_rx0 -period 2559.7 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 2559.7 [get_ports clk_rx1]
create_clock -name clk_rx2 -period 2559.7 [get_ports clk_rx2]
create_clock -name clk_rx3 -period 2559.7 [get_ports clk_rx3]
set_clock_uncertainty -setup 75 [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]

# pcs receive ports, west
foreach n {0 1 2 3} {
  set rx_outside [at_mean_arrival clk_rx$n]
  set_input_delay {*}$rx_outside -max 1150 [get_ports "pcs${n}_data[*] pcs${n}_valid"]
  set_input_delay {*}$rx_outside -min 0 [get_ports "pcs${n}_data[*] pcs${n}_valid"]
}

# receive resets
# each receive reset is asynchronous and reaches only the flops of its own reset synchronizer,
# bounded as the core reset is
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}] -to [get_cells {gen_phy*.u_reset_sync.stage*}]
# asynchronous inputs have no hold relation
set_false_path -hold -from [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]

# scan outputs
# nothing samples the scan outputs outside scan test. Here each is driven by the last flop of its
# chain on that chain's functional clock, and one core period keeps the port next to it.
set_max_delay 640 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold relation, since nothing captures these outputs in this mode
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings between clk_core and the receive clocks
# every path from the core into a receive domain ends in a two-flop synchronizer (read pointers,
# settings toggles, the core reset level) or carries settings held until the toggle is acknowledged.
# One core period bounds the spread between the bits of a pointer, whatever the tree latencies.
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
# the same bound into the core, for the write pointers, round counters, overflow levels, status
# toggles and data, receive reset levels, and the header and mark store that the core reads behind
# the synchronized write pointers
set_max_delay 640 -ignore_clock_latency -from [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}] -to [get_clocks clk_core]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}] -to [get_clocks clk_core]
