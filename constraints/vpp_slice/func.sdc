# Slice functional constraints

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 9.259 [get_ports clk]
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# Budgets of a hop between registers of two levels or two slices
# Of the 8.979 ns left after setup uncertainty, each block keeps 3.48 ns between its pin and its
# register, and 2.0 ns remain for the top's wires and repeaters between the two pins.
set port_max 5.5
set port_min 0.0

# Top feed, register bridge and memory test
set top_inputs [get_ports {rst_n line_start frame_start src_valid src_data[*] \
    cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] mbist_start}]
set_input_delay {*}$outside -max $port_max $top_inputs
set_input_delay {*}$outside -min $port_min $top_inputs
set top_outputs [get_ports {src_credit cfg_rvalid cfg_rdata[*] status_error \
    mbist_busy mbist_done mbist_fail[*] mbist_fail_addr[*]}]
set_output_delay {*}$outside -max $port_max $top_outputs
set_output_delay {*}$outside -min $port_min $top_outputs

# Lanes from the west neighbour
set west_inputs [get_ports {ftw_valid[*] ftw_data[*]}]
set_input_delay {*}$outside -max $port_max $west_inputs
set_input_delay {*}$outside -min $port_min $west_inputs
set_output_delay {*}$outside -max $port_max [get_ports {ftw_ready[*]}]
set_output_delay {*}$outside -min $port_min [get_ports {ftw_ready[*]}]

# Lanes to the east neighbour
set east_outputs [get_ports {fte_valid[*] fte_data[*]}]
set_output_delay {*}$outside -max $port_max $east_outputs
set_output_delay {*}$outside -min $port_min $east_outputs
set_input_delay {*}$outside -max $port_max [get_ports {fte_ready[*]}]
set_input_delay {*}$outside -min $port_min [get_ports {fte_ready[*]}]

# Test ports
# They stay free here, so the layout also times and holds the scan paths at the core clock.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_max $test_inputs
set_input_delay {*}$outside -min $port_min $test_inputs
set_output_delay {*}$outside -max $port_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_min [get_ports {scan_out[*]}]
