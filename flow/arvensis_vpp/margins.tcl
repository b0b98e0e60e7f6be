# Top settings after placement

# Clock trunk
# Trunk buffers stand at most 400 um apart along the channel. Balance leaves the slices'
# registers within 0.1 ns of the top's mean at both corners, half the hop budget.
set trunk_step 400.0
set trunk_cell sg13g2_buf_8
set trunk_delay_cell sg13g2_buf_2
set balance_limit 0.1

# A trunk buffer that the ECO adds has no wires when its effect is estimated. Routed, the 2-tap
# tops of releases 1.2 and 1.3 came out 0.027 ns (slow) and 0.010 ns (fast) later than estimated
# for each buffer, so the ECO counts that much more for each buffer it adds.
set eco_buffer_wire_delay {slow 0.027 fast 0.010}
set clock_gate_cell sg13g2_slgcp_1

# Clock tree below the top tap
set tree_buffer_distance 600
set tree_max_skew 0.1
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_early 0.4
set sram_clock_lead 0.05

# Repair margins
set tree_setup_margin 0.15
set route_setup_margin 0.05
set hold_margin 0.1
set routed_hold_margin 0.05

# Routing
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
