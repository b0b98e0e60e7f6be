# Top clock trunk and tree

source [file join [file dirname [info script]] setup.tcl]
top_stage_begin clock place
kit_routing_layers

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set trunk_y [expr {round(($strip_height + $strip_channel / 2) * $dbu)}]
set clock_net [[$db_block findBTerm clk] getNet]

proc add_trunk_buffer {name master input x y} {
    set inst [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::db_block ${name}_x]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $::trunk_y
    $inst setPlacementStatus PLACED
    return $output
}

# Find the slice clock pins, west to east
set slice_pins {}
foreach name $slices {
    set iterm [[$db_block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    lappend slice_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Build an H-tree along the channel above the strip
# Taps stand midway between the pins they feed, so each slice sees the same wire from the root.
lassign [lmap pin $slice_pins {lindex $pin 1}] x0 x1 x2 x3
set root [add_trunk_buffer clk_trunk_root sg13g2_buf_16 $clock_net [expr {($x0 + $x3) / 2}] $trunk_y]
set west [add_trunk_buffer clk_trunk_west sg13g2_buf_16 $root [expr {($x0 + $x1) / 2}] $trunk_y]
set east [add_trunk_buffer clk_trunk_east sg13g2_buf_16 $root [expr {($x2 + $x3) / 2}] $trunk_y]
foreach pin $slice_pins parent [list $west $west $east $east] index {0 1 2 3} {
    lassign $pin iterm x
    set leaf [add_trunk_buffer clk_trunk_slice$index sg13g2_buf_8 $parent $x $trunk_y]
    $iterm disconnect
    $iterm connect $leaf
}

# Hang the top's own clk sinks on a tap at the middle of the strip
set top_tap [add_trunk_buffer clk_trunk_top sg13g2_buf_16 $root [expr {($x0 + $x3) / 2}] $trunk_y]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    $iterm disconnect
    $iterm connect $top_tap
}
foreach inst [$db_block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement

# Build the trees below the top tap and on pclk
# Leaf clusters stay at 8 sinks for the kit's fanout limit of 8.
clock_tree_synthesis -clk_nets [list clk_trunk_top_x [[[$db_block findBTerm pclk] getNet] getName]] \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_skew 0.3
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $block_sdc
set_propagated_clock [all_clocks]

# Repair setup and hold
# Inputs of the FIFOs need about 0.1 ns of hold margin at the fast corner.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# Report
estimate_parasitics -placement
stage_reports
write_report clock_skew.rpt { report_clock_skew }
write_report latency.rpt { report_clock_latency }

stage_end
