# Top functional constraints

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 9.259 [get_ports clk]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ingress from the frame-buffer reader
set ingress_inputs [get_ports {in_valid in_head[*] in_data[*]}]
set_input_delay {*}$core -max 3.2 $ingress_inputs
set_input_delay {*}$core -min 0.0 $ingress_inputs
set_output_delay {*}$core -max 3.2 [get_ports {in_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {in_ready[*]}]

# Egress to the display transmitters
set egress_outputs [get_ports {eg*_valid eg*_data[*]}]
set_output_delay {*}$core -max 5.1 $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs
set_input_delay {*}$core -max 5.1 [get_ports {eg*_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {eg*_ready}]

# Line lock
set_input_delay {*}$core -max 4.2 [get_ports line_lock]
set_input_delay {*}$core -min 0.0 [get_ports line_lock]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Test mode
# test_mode is a static strap, low in functional operation. Holding it low times the reset
# tree from the synchronizers instead of the rst_n pin bypass, which shift mode times.
set_case_analysis 0 [get_ports test_mode]

# Scan ports
# They stay free here, so the layout also times and holds the scan paths at the functional
# clocks. Chain 5 holds the pclk flops, every other chain the clk flops. The tester keeps
# 2 ns, because chains 0 to 3 leave the east slice 4.5 ns after the clock by its own budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 2.0 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 2.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[5]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[5]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[5]}]

# Crossings between clk and pclk
# The bridge carries held registers across by a request and acknowledge through two-flop
# synchronizers, so only a bound of one core period is needed and hold does not apply.
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Both assert at any time and are released through synchronizers on their own clocks, so each
# is bounded by one core period to every register it reaches and is not checked for hold.
set_max_delay -ignore_clock_latency 9.259 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
