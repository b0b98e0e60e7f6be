# Top finish

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
top_stage_begin final route
set_propagated_clock [all_clocks]
kit_routing_layers

# Fill the rows
# Only plain fill cells go in, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# Check routes once more with the fill in place
detailed_route -check_only -output_drc $stage_out/reports/route_drc.rpt
set markers [routing_markers $stage_out/reports/route_drc.rpt]
if {$markers} { flow_fail "$markers routing markers, see reports/route_drc.rpt" }
set antennas [check_antennas -report_file $stage_out/reports/antenna.rpt]
if {$antennas} { flow_fail "$antennas antenna violations, see reports/antenna.rpt" }
puts "check: $markers routing markers, $antennas antenna violations"

# Write the database, DEF and the netlist without fill
stage_end
write_verilog -remove_cells $fill_cells $stage_out/$block_name.v
end_on_failures

# Report on extracted wires
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out/$block_name.spef
read_spef $stage_out/$block_name.spef
stage_reports
add_summary [corner_slacks]
add_summary [clock_tree_figures clk]
add_summary [both_level_clock_figures clk]
add_summary [trunk_offsets]
add_summary [hold_cell_figures]
add_summary [list routing_markers $markers antenna_violations $antennas]
write_report clock_skew.rpt { report_clock_skew -corner slow; report_clock_skew -hold -corner fast }
write_report wire.rpt { report_wire_length -summary }
write_report power.rpt { report_power -corner slow }
