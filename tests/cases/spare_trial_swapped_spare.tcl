# Bad case: the trial's NAND2 swapped with its neighbour

source [file join [file dirname [info script]] .. .. flow vpp_slice setup.tcl]
read_kit_lefs $block_macros
read_db $::env(START_DB)
set block [ord::get_db_block]

# Find the NAND2 that the trial took
set fh [open $::env(TRIAL_REPORT)]
set text [read $fh]
close $fh
if {![regexp -line {^cell (spare_(\d+)_nand2) } $text -> nand_name group]} {
    error "case: $::env(TRIAL_REPORT) names no spare NAND2"
}
set nand [$block findInst $nand_name]
set neighbour [$block findInst spare_${group}_nor2]
if {$nand eq "NULL" || $neighbour eq "NULL"} { error "case: group $group lacks its NAND2 or NOR2" }
if {[[$nand getMaster] getWidth] != [[$neighbour getMaster] getWidth]} {
    error "case: $nand_name and [$neighbour getName] differ in width"
}

# Swap the two cells' places, fixed as before
# The database moves no fixed cell, so each is freed for the move.
set nand_place [$nand getLocation]
set neighbour_place [$neighbour getLocation]
foreach inst [list $nand $neighbour] place [list $neighbour_place $nand_place] {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
    $inst setPlacementStatus $status
}
puts "case: $nand_name and [$neighbour getName] swapped places"

# Write the start of the trial
write_db $::env(BLOCK_BUILD)/start/$block_name.odb
puts "case: wrote $::env(BLOCK_BUILD)/start/$block_name.odb"
