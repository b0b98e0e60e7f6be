# Placed and routed stages

# Buffer ports, repair slew, load and fanout, legalize and report the placement
proc repair_placement {} {
    estimate_parasitics -placement
    buffer_ports
    repair_design
    repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
    repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

    detailed_placement
    global_connect
    check_placement -verbose
    check_supply_pins

    estimate_parasitics -placement
    stage_reports
    write_report worst_paths.rpt { report_checks -path_delay max -corner slow -group_path_count 10 -format full }
}

# Repair antennas, route in detail on Metal2 to Metal5 and repair timing on extracted wires
proc route_and_repair {} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    check_placement -verbose
    detailed_route -output_drc $::stage_out/reports/route_drc.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    repair_routed_timing -setup_margin 0 -hold_margin $::routed_hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
    global_connect
    check_supply_pins
}

# Check routes and antennas, and the wiring where asked; a miss fails the stage
proc check_routes {{wiring ""}} {
    detailed_route -check_only -output_drc $::stage_out/reports/route_drc.rpt
    set markers [routing_markers $::stage_out/reports/route_drc.rpt]
    if {$markers} { flow_fail "$markers routing markers, see reports/route_drc.rpt" }
    set antennas [check_antennas -report_file $::stage_out/reports/antenna.rpt]
    if {$antennas} { flow_fail "$antennas antenna violations, see reports/antenna.rpt" }
    set message "check: $markers routing markers, $antennas antenna violations"
    if {$wiring eq "-wiring"} {
        set faults [check_wiring]
        if {$faults} { flow_fail "$faults wiring faults" }
        append message ", $faults wiring faults"
    }
    puts $message
    return [list routing_markers $markers antenna_violations $antennas]
}

# Fill the rows
# Only plain fill cells go in, because the kit's decap cells break rule M1.b.
proc fill_rows {} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    check_supply_pins
}

# Write the netlist without fill, and the parasitics of the final layout
# Extraction comes after the database is written, because it drops the router's patches.
proc write_final_netlist_and_parasitics {} {
    set name $::stage_out/$::block_name
    write_verilog -remove_cells $::fill_cells $name.v
    end_on_failures
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $name.spef
    read_spef $name.spef
}

# Report slack, clock tree, hold cells and checks of a routed stage
# Each of the level's own figure commands is added after the clock tree's figures.
proc report_routed_stage {level_figures checked} {
    stage_reports
    add_summary [corner_slacks]
    add_summary [clock_tree_figures clk]
    foreach command $level_figures { add_summary [uplevel #0 $command] }
    add_summary [hold_cell_figures]
    add_summary $checked
    write_report clock_skew.rpt { report_clock_skew -corner slow; report_clock_skew -hold -corner fast }
    write_report wire.rpt { report_wire_length -summary }
}
