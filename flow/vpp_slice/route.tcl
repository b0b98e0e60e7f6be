# Slice routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
stage_begin route clock
set_propagated_clock [all_clocks]
kit_routing_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Guard every input port with a diode
# The top's router knows the gates in here only by the areas in the abstract, and cannot
# repair an antenna on their side. A diode on each port's net protects them from the longest
# wire the top may draw, and the abstract states its area.
set diodes [guard_input_ports $antenna_cell]
detailed_placement
global_connect

# Route globally, without overflow
global_route -congestion_report_file $stage_out/reports/congestion.rpt -verbose

# Repair timing on the global routes
global_route -start_incremental

# Bring early port registers to the mean
# Gated branches come later than the free ones, so a free port register can come early by most of
# a hop's budget. The global routes show this, and the placement still leaves room for a buffer.
set port_delays [balance_port_registers clk $port_register_lead $port_delay_cell 3 -global_routing]

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route in detail and repair again
route_and_repair

# Check routes, antennas and wiring
set checked [check_routes -wiring]
stage_end

# Report on extracted wires
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_routed_stage {} [list input_diodes [llength $diodes] {*}$port_delays {*}$checked]
