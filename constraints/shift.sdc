# scan shift mode
# test_mode turns every clock mux to clk_test and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en puts every scan flop on its chain and opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are held low during scan test
set_case_analysis 0 [get_ports {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3}]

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

# clk_test
create_clock -name clk_test -period 5000 [get_ports clk_test]
set_clock_uncertainty -setup 75 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]
set test_outside [at_mean_arrival clk_test]

# scan chains
set_input_delay {*}$test_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0 [get_ports {scan_out[*]}]

# functional ports and resets, driven and strobed by the tester on clk_test (the reset
# synchronizers are bypassed)
set test_inputs [get_ports {pcs*_data[*] pcs*_valid odu_req odu_pos[*] cfg_in_data[*] cfg_in_valid cfg_in_last cfg_out_ready rst_*_n}]
set test_outputs [get_ports {odu_data[*] odu_valid odu_jc[*] cfg_out_data[*] cfg_out_valid cfg_out_last cfg_in_ready}]
set_input_delay {*}$test_outside -max 2000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max 2000 $test_outputs
set_output_delay {*}$test_outside -min 0 $test_outputs
