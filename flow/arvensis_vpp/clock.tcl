# Top clock trunk and tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/spares.tcl
source [file join [file dirname [info script]] margins.tcl]
top_stage_begin clock place
kit_routing_layers

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set clock_net [[$db_block findBTerm clk] getNet]

# Find the row nearest the middle of the channel above the strip
set trunk_y [expr {round(($strip_height + $strip_channel / 2) * $dbu)}]
set best {}
foreach row [$db_block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$best eq {} || abs($y - $trunk_y) < abs($best - $trunk_y)} { set best $y }
}
set trunk_y $best

# Find the clock pin and the slice clock pins, west to east
set pin_box [[$db_block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set slice_pins {}
foreach name $slices {
    set iterm [[$db_block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    lappend slice_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}
lassign [lmap pin $slice_pins {lindex $pin 1}] x0 x1 x2 x3
set root_x [expr {($x0 + $x3) / 2}]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]

# Take every top sink off the port before the trunk goes in
set top_sinks [$clock_net getITerms]
foreach iterm $top_sinks { $iterm disconnect }

# Run the trunk up from the pin and along the channel to the root
set step [expr {round($trunk_step * $dbu)}]
set root [trunk_chain clk_trunk_in $clock_net [list [list $pin_x 0] [list $pin_x $trunk_y] [list $root_x $trunk_y]] $step]

# Branch to the four slices as an H-tree, equal wire and cells to each
# The slice branch has a buffer of its own at the root, so that delay can go in ahead of either
# the slices or the top's tree without touching the other.
set slice_root [trunk_buffer clk_trunk_slices $trunk_cell $root $root_x $trunk_y]
set west [trunk_chain clk_trunk_west $slice_root [list [list $root_x $trunk_y] [list $west_x $trunk_y]] $step]
set east [trunk_chain clk_trunk_east $slice_root [list [list $root_x $trunk_y] [list $east_x $trunk_y]] $step]
foreach pin $slice_pins parent [list $west $west $east $east] tap_x [list $west_x $west_x $east_x $east_x] index {0 1 2 3} {
    lassign $pin iterm x
    set leaf [trunk_chain clk_trunk_slice$index $parent [list [list $tap_x $trunk_y] [list $x $trunk_y]] $step]
    $iterm disconnect
    $iterm connect $leaf
}

# Hang the top's own sinks on a tap at the root
set top_tap [trunk_buffer clk_trunk_top $trunk_cell $root $root_x $trunk_y]
foreach iterm $top_sinks {
    if {[[$iterm getInst] getName] in $slices} continue
    $iterm connect $top_tap
}
set trunk_count [llength [trunk_instances]]
puts "clock: trunk of $trunk_count buffers from the clk pin to four slice pins and the top tap"
foreach inst [trunk_instances] { set_dont_touch [get_cells [$inst getName]] }
detailed_placement

# Build the trees behind the clock gates, then those below the top tap and on pclk
# Leaf clusters stay at 8 sinks for the kit's fanout limit of 8. The gates' trees go first, so
# that the upper trees count their delay as the gates' insertion and balance against it.
# Spare gates drive nothing and stay off the trees.
set gated_nets {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && ![spare_instance $inst]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_options [list -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $tree_buffer_distance -buf_list $clock_buffers -max_skew $tree_max_skew]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [list [$top_tap getName] [[[$db_block findBTerm pclk] getNet] getName]] \
    -root_buf sg13g2_buf_16 {*}$tree_options
set_propagated_clock [all_clocks]
if {[llength [trunk_instances]] != $trunk_count} { flow_fail "the tree builder changed the trunk" }

# Count port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_top_constraints $block_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the slices' registers against the top's
# A slice's registers see its clock pin plus its own tree, which its timing view gives for the
# slew at the pin.
# Delay goes in after the root on whichever branch is early, one buffer at a time, while that
# brings the worse corner's error down.
set offsets [balance_trunk]
write_report balance.rpt { puts [join $offsets \n] }

# Lift the FIFOs' clock pins ahead of the registers
# They may come up to 0.4 ns before the registers, which helps their read paths, never after.
set late_pins [late_fifo_clock_pins clk $sram_clock_lead]
if {[llength $late_pins]} {
    lift_macro_clock_pins $late_pins
    estimate_parasitics -placement
}
check_fifo_clock_pins clk $sram_clock_early $stage_out/reports/fifo_clock_pins.rpt

# Keep repairs off the trees
protect_clock_trees

# Repair setup at the slow corner and hold at the fast one
# The hold margin covers the FIFO inputs, whose own hold times grow with routing.
repair_timing -setup -setup_margin $tree_setup_margin -hold -hold_margin $hold_margin
detailed_placement

# Balance again, and mend the hold that it moves
# Repair sizes registers up, whose clock pins then load the leaves more; that made the top's
# registers up to 0.06 ns later at the slow corner.
estimate_parasitics -placement
write_report balance_repaired.rpt { puts [join [balance_trunk] \n] }
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# Report
estimate_parasitics -placement
stage_reports
add_summary [corner_slacks]
add_summary [clock_tree_figures clk]
add_summary [both_level_clock_figures clk]
add_summary [trunk_offsets]
add_summary [hold_cell_figures]
check_trunk_balance $balance_limit
check_port_buffers
write_report clock_skew.rpt { report_clock_skew -corner slow; report_clock_skew -hold -corner fast }
write_report latency.rpt {
    report_clock_latency -corner slow -include_internal_latency
    report_clock_latency -corner fast -include_internal_latency
}

stage_end
