# Slice clock tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source [file join [file dirname [info script]] margins.tcl]
stage_begin clock place
kit_routing_layers

# Build the tree
# Leaf clusters stay at 8 sinks for the kit's fanout limit of 8. Tree buffers may stand up to
# 600 um apart: at 160 um the way from the south clock pin to the far corners took a chain of
# 20 buffers, and insertion came to 3.5 ns instead of 1.7, which left the top no room.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $tree_buffer_distance -root_buf sg13g2_buf_16 \
    -buf_list $clock_buffers -max_skew $tree_max_skew
set_propagated_clock [all_clocks]

# Count port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $block_sdc
set_propagated_clock [all_clocks]

# Lift the line stores' clock pins ahead of the registers
# They may come up to 0.4 ns before the registers, which helps their read paths, never after.
# The tree gives each pin a buffer of its own, and one that lands near the registers' mean
# loses it, which brings the pin about one buffer delay earlier.
estimate_parasitics -placement
set late_pins [late_macro_clock_pins clk $sram_clock_lead]
if {[llength $late_pins]} {
    lift_macro_clock_pins $late_pins
    estimate_parasitics -placement
}
check_macro_clock_pins clk $sram_clock_early $stage_out/reports/sram_clock_pins.rpt

# Repair setup at the slow corner and hold at the fast one
# The hold margin covers the line stores' inputs, whose own hold times grow with routing.
repair_timing -setup -setup_margin $tree_setup_margin -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# Report
estimate_parasitics -placement
stage_reports
add_summary [corner_slacks]
add_summary [clock_tree_figures clk]
add_summary [hold_cell_figures]
write_report clock_skew.rpt { report_clock_skew -corner slow; report_clock_skew -hold -corner fast }
write_report latency.rpt { report_clock_latency -corner slow; report_clock_latency -corner fast }

stage_end
