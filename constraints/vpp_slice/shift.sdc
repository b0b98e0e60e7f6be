# Slice scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold gates open and select the scan inputs
# The slice reads test_mode nowhere, so only scan_en is held.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival clk]

# Scan chains
# The tester and the chain neighbours take half of the 40 ns shift period.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Other ports
# The tester holds them during shift, at the same budget.
set held_inputs [get_ports {rst_n line_start frame_start src_valid src_data[*] cfg_valid cfg_write \
    cfg_addr[*] cfg_wdata[*] mbist_start ftw_valid[*] ftw_data[*] fte_ready[*] test_mode}]
set_input_delay {*}$outside -max 20.0 $held_inputs
set_input_delay {*}$outside -min 0.0 $held_inputs
set held_outputs [get_ports {src_credit cfg_rvalid cfg_rdata[*] status_error mbist_busy mbist_done \
    mbist_fail[*] mbist_fail_addr[*] ftw_ready[*] fte_valid[*] fte_data[*]}]
set_output_delay {*}$outside -max 20.0 $held_outputs
set_output_delay {*}$outside -min 0.0 $held_outputs
