# Slice timing ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
stage_begin eco route
set_propagated_clock [all_clocks]
kit_routing_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Time on sign-off's parasitics where a run left them, else on an extraction of our own
# Sign-off extracts the final DEF, whose nets are the routed ones plus fill.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set spef_files [lmap corner $corners { lindex [glob -nocomplain $parasitics/${corner}_*.spef] 0 }]
if {"" ni $spef_files} {
    foreach corner $corners spef $spef_files { read_spef -corner $corner $spef }
    puts "eco: timed on sign-off's parasitics in $parasitics"
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    puts "eco: timed on our own extraction"
}
set before [corner_slacks]
write_report before_setup.rpt { report_checks -path_delay max -corner slow -group_path_count 20 -format end }
write_report before_hold.rpt { report_checks -path_delay min -corner fast -group_path_count 20 -format end }
write_report before_electrical.rpt { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# Note each cell and net as routed
set db_block [ord::get_db_block]
set cells_before [eco_cell_places]
set nets_before [eco_net_pins]

# Lock the standing cells, so that only new and resized ones move
set locked {}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair slew, setup and hold
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -hold -hold_margin $routed_hold_margin

# Pad the hold ends that repair left with a delay cell each
# Hold repair can leave a few ends in every round; one delay cell in front of the pin mends them.
set padded 0
foreach pin [failing_hold_pins fast 40] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
    incr padded
}
puts "eco: padded $padded hold ends by hand"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Take the wires off every net whose pins changed or moved
set changed [eco_changed_nets $cells_before $nets_before]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental

# Route again, with antennas repaired on the new global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $stage_out/reports/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
global_connect
check_placement -verbose
check_supply_pins

# Check routes, antennas and wiring
set checked [check_routes -wiring]
stage_end

# Report before and after on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_reports
set after [corner_slacks]
dict for {key value} $before { puts [format "eco: %-22s %8s -> %8s" $key $value [dict get $after $key]] }
add_summary $after
add_summary [hold_cell_figures]
add_summary [list eco_hold_pads $padded eco_nets [llength $changed] {*}$checked]
