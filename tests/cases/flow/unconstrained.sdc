# Slice constraints without output delays

create_clock -name clk -period 9.259 [get_ports clk]
set_input_delay -clock clk -max 4.5 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -min 0.0 [delete_from_list [all_inputs] [get_ports clk]]
