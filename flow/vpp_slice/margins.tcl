# Slice settings after placement

# Clock tree
set tree_buffer_distance 600
set tree_max_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_early 0.4
set sram_clock_lead 0.05
set port_register_lead 0.04
set port_delay_cell sg13g2_buf_2

# Repair margins
# Setup reads some tenths of a nanosecond worse on global routes than on the placement.
set tree_setup_margin 0.15
set route_setup_margin 0.05
set hold_margin 0.1
set routed_hold_margin 0.05

# Routing
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
