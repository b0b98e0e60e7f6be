# Top abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl

# Load one corner only, with the slice's view of that corner
set view_corner $::env(VIEW_CORNER)
view_stage_begin $view_corner [list $slice_lef] \
    [dict create $view_corner [file dirname $slice_lef]/vpp_slice_$view_corner.lib]

# Read the constraints without a driving cell on the clock ports
set ::clock_tree_built 1
read_constraints_without_clock_drive $block_sdc read_top_constraints
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${block_name}_$view_corner -cell_name $block_name \
    -corner $view_corner $stage_out/${block_name}_$view_corner.lib
puts "stage: wrote ${block_name}_$view_corner.lib"

# Write the abstract once
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_out/$block_name.lef
    puts "stage: wrote $block_name.lef"
}

end_on_failures
