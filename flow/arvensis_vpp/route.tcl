# Top routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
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

# Repair timing on the global routes, and buffer the ports that repair left bare
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental

# Route in detail and repair again
route_and_repair

# Route again, each alone, the nets that run over 10 um across a vertical layer
# The buses take their horizontal runs on Metal3 and Metal5 (bus plan). Where a band under the
# slices is crowded the router may leave a long run on Metal4 instead, which a net routed on its
# own no longer needs.
set probe $stage_out/wrong_way.def
write_def $probe
set crossing [exec python3 $flow_root/flow/arvensis_vpp/wrong_way.py $probe 2>@ stdout]
if {[llength $crossing]} {
    set db_block [ord::get_db_block]
    global_route -start_incremental
    foreach {name length layer} $crossing {
        odb::dbWire_destroy [[$db_block findNet $name] getWire]
        puts "route: $name ran $length um on $layer, routed again"
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_out/reports/route_drc.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    global_connect
    write_def $probe
    puts "route: after routing again: [exec python3 $flow_root/flow/arvensis_vpp/wrong_way.py $probe 2>@ stdout]"
}
file delete $probe

# Check routes, antennas, wiring, port buffers and the lanes' layers
set checked [check_routes -wiring]
check_port_buffers
write_report lanes.rpt { lane_layer_lengths $lanes }
stage_end

# Report on extracted wires
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_routed_stage {{both_level_clock_figures clk} {trunk_offsets}} [list edge_diodes $diodes {*}$checked]
