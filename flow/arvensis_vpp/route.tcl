# Top routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
top_stage_begin route clock
set_propagated_clock [all_clocks]
kit_routing_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Guard the slice edges with diodes
set diodes [guard_slice_edges $antenna_cell]
detailed_placement
global_connect

# Keep the egress lanes on the vertical layers down the east margin and Metal3 across the strip
set lanes [egress_lane_nets]
set_net_routing -layers Metal2-Metal4 [get_nets $lanes]
puts "route: [llength $lanes] egress lane nets kept to Metal2 to Metal4"

# Route globally, without overflow
global_route -congestion_report_file $stage_out/reports/congestion.rpt -verbose

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail on Metal2 to Metal5
detailed_route -output_drc $stage_out/reports/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Repair timing on extracted wires
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
global_connect
check_supply_pins

# Check routes, antennas and wiring
detailed_route -check_only -output_drc $stage_out/reports/route_drc.rpt
set markers [routing_markers $stage_out/reports/route_drc.rpt]
if {$markers} { flow_fail "$markers routing markers, see reports/route_drc.rpt" }
set antennas [check_antennas -report_file $stage_out/reports/antenna.rpt]
if {$antennas} { flow_fail "$antennas antenna violations, see reports/antenna.rpt" }
set faults [check_wiring]
if {$faults} { flow_fail "$faults wiring faults" }
puts "check: $markers routing markers, $antennas antenna violations, $faults wiring faults"
check_port_buffers
write_report lanes.rpt { lane_layer_lengths $lanes }
stage_end

# Report on extracted wires
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_reports
add_summary [corner_slacks]
add_summary [clock_tree_figures clk]
add_summary [both_level_clock_figures clk]
add_summary [trunk_offsets]
add_summary [hold_cell_figures]
add_summary [list edge_diodes $diodes routing_markers $markers antenna_violations $antennas]
write_report clock_skew.rpt { report_clock_skew -corner slow; report_clock_skew -hold -corner fast }
write_report wire.rpt { report_wire_length -summary }
