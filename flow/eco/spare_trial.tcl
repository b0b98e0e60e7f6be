# Spare cell trial ECO

source [file join [file dirname [info script]] .. vpp_slice setup.tcl]
source $flow_root/flow/lib/closing.tcl
source $flow_root/flow/lib/layout.tcl
source $flow_root/flow/lib/spares.tcl
source $flow_root/flow/eco/rewire.tcl
source $flow_root/flow/vpp_slice/margins.tcl
set ::clock_tree_built 1

proc trial_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trial_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc trial_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan flops of the design, spares left out
proc trial_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_instance $inst] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        lappend registers [list $inst [trial_centre $inst]]
    }
    return $registers
}

# Leaf clock net fed from the clk port through tree buffers alone, with no clock gate
proc trial_free_clock_leaf {net} {
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
    lassign [eco_source $net] kind source inversions
    expr {$kind eq "port" && $source eq "clk" && $inversions % 2 == 0}
}

# Reset net driven by logic, not by a tie cell
proc trial_driven_reset {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return 0 }
    set driver [eco_driver $net]
    expr {$driver ne {} && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Signal net that a register's Q drives inside the block
proc trial_signal_net {iterm} {
    if {$iterm eq "NULL"} { return {} }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        return {}
    }
    return $net
}

# Group whose NAND2 stands nearest a register on a free leaf of clk with a driven reset
# A spare that an earlier ECO took no longer has its flop's clock tied, and is passed over.
proc trial_choose_group {registers} {
    set block [ord::get_db_block]
    set best {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_nand2$} [$inst getName] -> group]} continue
        set flop [$block findInst spare_${group}_flop_0]
        if {$flop eq "NULL" || ![tied_spare_clock_pin [$flop getName]/CLK]} continue
        set centre [trial_centre $inst]
        foreach entry $registers {
            lassign $entry register at
            set distance [trial_distance $centre $at]
            if {$best ne {} && $distance >= [lindex $best 0]} continue
            if {![trial_free_clock_leaf [[$register findITerm CLK] getNet]]} continue
            if {![trial_driven_reset [[$register findITerm RESET_B] getNet]]} continue
            set best [list $distance $group $register]
        }
    }
    if {$best eq {}} { error "trial: no spare group stands near a register on a free leaf of clk" }
    return $best
}

# Q nets of the two registers nearest a cell, each net once
proc trial_nearest_signals {inst registers} {
    set centre [trial_centre $inst]
    set ranked [lsort -integer -index 0 [lmap entry $registers {
        list [trial_distance $centre [lindex $entry 1]] [lindex $entry 0]
    }]]
    set nets {}
    foreach entry $ranked {
        set net [trial_signal_net [[lindex $entry 1] findITerm Q]]
        if {$net eq {} || $net in $nets} continue
        lappend nets $net
        if {[llength $nets] == 2} break
    }
    if {[llength $nets] < 2} { error "trial: fewer than two register outputs near [$inst getName]" }
    return $nets
}

# Move an input pin from its net onto another
proc trial_move_pin {iterm net report} {
    upvar 1 $report lines
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "trial: [trial_pin $iterm] moved from [$from getName] to [$net getName]"
    lappend lines "pin [trial_pin $iterm] [$from getName] [$net getName]"
    return $from
}

stage_begin final start
set_propagated_clock [all_clocks]
kit_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each cell as built, and open the incremental global route before the netlist changes
set cells_before [eco_cell_places]
global_route -start_incremental

# Choose the group and the nets it joins
set registers [trial_registers]
lassign [trial_choose_group $registers] distance group neighbour
set nand [$block findInst spare_${group}_nand2]
set flop [$block findInst spare_${group}_flop_0]
set clock_net [[$neighbour findITerm CLK] getNet]
set reset_net [[$neighbour findITerm RESET_B] getNet]
lassign [trial_nearest_signals $nand $registers] net_a net_b
puts [format "trial: group %d, %s at %.1f um from %s" $group [$nand getName] [expr {double($distance) / $dbu}] \
    [$neighbour getName]]
set lines [list "group $group" "neighbour [$neighbour getName]"]
foreach inst [list $nand $flop] {
    lassign [$inst getLocation] x y
    lappend lines [format "cell %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# Clear the don't-touch marks of the NAND2 and the tie nets while pins move, and set them again after
# The database refuses to disconnect a pin of a marked cell or net.
set marked [list $nand]
foreach iterm [concat [$nand getITerms] [$flop getITerms]] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { lappend marked $net }
}
set marked [lsort -unique $marked]
foreach object $marked { $object setDoNotTouch 0 }

# Take the NAND2's inputs off its tie onto the two signals
set cut {}
lappend cut [trial_move_pin [$nand findITerm A] $net_a lines]
lappend cut [trial_move_pin [$nand findITerm B] $net_b lines]

# Drive the flop's D from the NAND2
# Its scan data and scan enable stay tied low, so the flop stays off the chains and takes D. The
# flop is a register that the RTL lacks, so the trial's netlist no longer has the slice's function,
# as a trial may. Q and Q_N stay open.
set output_net [odb::dbNet_create $block spare_${group}_nand2_y]
[$nand findITerm Y] connect $output_net
lappend cut [trial_move_pin [$flop findITerm D] $output_net lines]

# Clock the flop from the leaf and release its reset to the local reset
lappend cut [trial_move_pin [$flop findITerm CLK] $clock_net lines]
lappend cut [trial_move_pin [$flop findITerm RESET_B] $reset_net lines]
foreach object $marked { $object setDoNotTouch 1 }

# Route the touched nets
# The tie nets are rewired from scratch, since their Metal2 wires join every pin of the group.
# Nets that gained a pin keep their wires, and the router adds the branch.
set cut [lsort -unique $cut]
foreach net $cut {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $stage_out/reports/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Check that no cell changed, and the routes
if {[eco_cell_places] ne $cells_before} { flow_fail "a cell was added, removed, moved or resized" }
set checked [check_routes]

# Write the nets for the comparison
foreach net $cut { lappend lines "cut [$net getName]" }
foreach net [list $net_a $net_b $clock_net $reset_net] { lappend lines "joined [$net getName]" }
lappend lines "new [$output_net getName]"
set fh [open $stage_out/reports/rewire.txt w]
puts $fh [join $lines \n]
close $fh

# Write the database, DEF, netlist and parasitics
stage_end
write_final_netlist_and_parasitics

# Report on extracted wires, and the paths through the trial
report_routed_stage {} $checked
write_report trial_paths.rpt {
    report_checks -path_delay max -corner slow -to [$flop getName]/D -format full_clock_expanded -digits 3
    report_checks -path_delay min -corner fast -to [$flop getName]/D -digits 3
    report_checks -path_delay max -corner slow -through [$nand getName]/A -digits 3
}
