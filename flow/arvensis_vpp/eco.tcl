# Top clock trunk ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
top_stage_begin eco route
set_propagated_clock [all_clocks]
kit_routing_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Measure the trunk and slack on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set before [trunk_offsets]
set slacks_before [corner_slacks]
puts "eco: trunk as routed: $before"

# Note each cell and net as routed
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set cells_before [eco_cell_places]
set nets_before [eco_net_pins]

# Lock the standing cells, so that only the new delay buffers move
set locked {}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Add delay ahead of the early branch while the worse corner's offset falls
# Placement estimates before and after each buffer give its effect, which is added to the
# extracted offsets, because the new buffer has no wires yet.
global_route -start_incremental
estimate_parasitics -placement
set estimate [trunk_offsets]
set offsets $before
set added {}
for {set k 0} {$k < 4} {incr k} {
    set branch [expr {[dict get $offsets slice_offset_slow_ns] > 0 ? "top" : "slices"}]
    set inst [add_trunk_delay $branch clk_trunk_eco_${branch}_$k]
    estimate_parasitics -placement
    set next_estimate [trunk_offsets]
    set predicted {}
    set sign [expr {$branch eq "top" ? -1.0 : 1.0}]
    dict for {key value} $offsets {
        set shift 0.0
        if {[regexp {^slice_offset_(\w+)_ns$} $key -> corner]} {
            set shift [expr {[dict get $next_estimate $key] - [dict get $estimate $key]
                             + $sign * [dict get $eco_buffer_wire_delay $corner]}]
        }
        dict set predicted $key [format %.3f [expr {$value + $shift}]]
    }
    if {abs([worst_offset $predicted]) >= abs([worst_offset $offsets])} {
        take_out_trunk_buffer $inst
        puts "eco: $inst on the $branch branch would give $predicted, left out"
        break
    }
    set_dont_touch [get_cells $inst]
    lappend added $inst
    set estimate $next_estimate
    set offsets $predicted
    puts "eco: $inst on the $branch branch, expected $offsets"
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Take the wires off every net whose pins changed or moved
set changed [eco_changed_nets $cells_before $nets_before]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $added] delay buffers, [llength $changed] nets to route again"
global_route -end_incremental

# Route the changed nets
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
report_routed_stage {{both_level_clock_figures clk} {trunk_offsets}} [list eco_trunk_buffers [llength $added] {*}$checked]
set after [trunk_offsets]
set slacks_after [corner_slacks]
dict for {key value} [dict merge $slacks_before $before] {
    puts [format "eco: %-24s %8s -> %8s" $key $value [dict get [dict merge $slacks_after $after] $key]]
}
check_trunk_balance $balance_limit
foreach key {hold_wns_slow_ns hold_wns_fast_ns setup_wns_slow_ns} {
    if {[dict get $slacks_after $key] < 0} { flow_fail "$key is [dict get $slacks_after $key] after the ECO" }
}
end_on_failures
