# Slice metal-only ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
source $flow_root/flow/eco/rewire.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
stage_begin final start
set_propagated_clock [all_clocks]
kit_routing_layers

# Note each cell as released
set cells_before [eco_cell_places]

# Take every clock gate's test enable from scan_en alone
set touched [eco_gate_test_enable_from_scan_en $stage_out/reports/rewire.txt]

# Check that no cell moved, and the routes
if {[eco_cell_places] ne $cells_before} { flow_fail "a cell was added, removed or moved" }
set checked [eco_check_routes [lindex $touched 0]]

# Write the database, DEF, netlist and parasitics
stage_end
write_final_netlist_and_parasitics

# Report on extracted wires
report_routed_stage {} $checked
write_report power.rpt { report_power -corner slow }
