# Top scan capture constraints

source /opt/signoff/sdc.tcl

# Capture clocks
# Both clock pins carry the tester's 25 MHz clock, which the tester pulses on one of them in each
# capture cycle, never on both.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# Functional ports
# The tester takes half of the 40 ns capture period on each side, as in shift.
set core_inputs [get_ports {in_valid in_head[*] in_data[*] eg*_ready line_lock}]
set core_outputs [get_ports {in_ready[*] eg*_valid eg*_data[*]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 20.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 20.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan enable
# It stays free, because every clock gate now follows it: its paths to the scan flops and the
# gates' test enables are timed against both clocks, in the tester's window after either edge.
set_input_delay {*}$core -max 20.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]

# Scan chains
# Chain 5 holds the pclk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 20.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 20.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 20.0 [get_ports {scan_in[5]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb -max 20.0 [get_ports {scan_out[5]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[5]}]

# Crossings between clk and pclk
# The tester pulses clk or pclk in a capture cycle, never both, so no path from pclk to clk is
# launched and captured in one cycle. Only that hold check is cut: the clk tree reaches the bridge
# registers more than 3 ns after the pclk tree, and the check would miss by nearly as much. It also
# covers scan_en timed against pclk at the clk gates, which a clk edge never meets in that cycle.
# Setup stays timed at the 40 ns period, and clk to pclk keeps its hold check, which it meets.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# In test mode both pins reach every reset directly, and the tester holds them high through capture.
set_max_delay -ignore_clock_latency 9.259 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
