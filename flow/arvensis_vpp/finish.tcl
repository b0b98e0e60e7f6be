# Top finish

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
top_stage_begin final $::env(FINISH_FROM)
set_propagated_clock [all_clocks]
kit_routing_layers

# Fill the rows and check the routes once more
fill_rows
set checked [check_routes]

# Write the database, DEF, netlist and parasitics
stage_end
write_final_netlist_and_parasitics

# Report on extracted wires
report_routed_stage {{both_level_clock_figures clk} {trunk_offsets}} $checked
write_report power.rpt { report_power -corner slow }
