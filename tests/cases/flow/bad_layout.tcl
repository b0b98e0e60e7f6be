# Layouts that the flow checks must refuse

source [file join [file dirname [info script]] .. .. .. flow vpp_slice setup.tcl]
set case $::env(FLOW_CASE)
set ::stage case
puts "case: $case"
read_kit_lefs $block_macros
read_kit_libs $block_macros
read_db [stage_dir floorplan]/$block_name.odb

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set macros [lmap inst [$db_block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set first [lindex $macros 0]
lassign [$first getLocation] x y
$first setPlacementStatus PLACED

switch -- $case {
    unmatched_sdc { read_constraints [file join [file dirname [info script]] unmatched.sdc] }
    unconstrained {
        read_constraints [file join [file dirname [info script]] unconstrained.sdc]
        check_constrained /dev/null
    }
    off_grid { $first setLocation [expr {$x + 1}] $y; check_macros }
    overlap {
        lassign [[lindex $macros 1] getLocation] x2 y2
        $first setLocation $x2 [expr {$y2 + $dbu * 10}]
        check_macros
    }
    outside { $first setLocation [expr {$x - $dbu * 20}] $y; check_macros }
    open_supply {
        foreach iterm [$first getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect; break }
        }
        check_supply_pins
    }
    default { error "unknown case $case" }
}
end_on_failures
puts "case: $case was accepted"
