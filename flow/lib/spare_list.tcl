# Spare cell list

source $::env(LEVEL_SETUP)
source $flow_root/flow/lib/spares.tcl
set list_out $::env(SPARE_LIST)
puts "handoff: $block_name spare cells from the final layout"

# Load the final layout
lassign $level_views block_lefs
read_kit_lefs $block_macros
foreach lef $block_lefs { read_lef $lef }
read_db [stage_dir final]/$block_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name orientations as the DEF does
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# Collect every spare cell, group by group
set cells {}
set groups {}
foreach inst [$block getInsts] {
    if {![spare_instance $inst]} continue
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        flow_fail "[$inst getName] names no spare group"
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        flow_fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    lappend cells [list $group [$inst getName] [[$inst getMaster] getName] \
        [dict get $def_orient [$inst getOrient]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict incr groups $group
}
if {![llength $cells]} { flow_fail "no spare cell in $block_name" }
end_on_failures

# Write the list
set fh [open $list_out w]
puts $fh "# Spare cells of $block_name: instance, cell, orientation, lower-left corner x and y in um"
foreach cell [lsort -dictionary -index 1 $cells] {
    puts $fh [format "%-24s %-16s %-3s %10.3f %10.3f" {*}[lrange $cell 1 end]]
}
close $fh
puts "handoff: wrote [llength $cells] spare cells in [dict size $groups] groups to [file tail $list_out]"
