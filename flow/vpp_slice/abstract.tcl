# Slice abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl

# Load one corner only
set view_corner $::env(VIEW_CORNER)
view_stage_begin $view_corner

# Read the constraints without a driving cell on the clock port
# The model would count that cell into every arc from the clock, and the top would then read
# hold at the slice's pins about 25 ps better than it is.
set ::clock_tree_built 1
read_constraints_without_clock_drive $block_sdc
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${block_name}_$view_corner -cell_name $block_name \
    -corner $view_corner $stage_out/${block_name}_$view_corner.lib
puts "stage: wrote ${block_name}_$view_corner.lib"
write_report latency_$view_corner.rpt { report_clock_latency }

# Write the abstract once
# The top's antenna check sees only what the abstract states, so each input must show the
# gates behind it and the diode that guards it.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_out/$block_name.lef
    check_abstract_antennas $stage_out/$block_name.lef
    puts "stage: wrote $block_name.lef"
}

end_on_failures
