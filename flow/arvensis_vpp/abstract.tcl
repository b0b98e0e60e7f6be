# Top abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/closing.tcl

set view_corner $::env(VIEW_CORNER)
set ::stage abstract
set ::stage_out [stage_dir abstract]
file mkdir $::stage_out/reports
puts "stage: $block_name views at the $view_corner corner from final"

# Load one corner only
# With several corners loaded, every view would take the slow corner's clock-to-output,
# which hides hold misses at the chip level.
set view_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $view_libs $view_corner] cell_lib sram_suffix
read_kit_lefs $block_macros
read_lef $slice_lef
define_corners $view_corner
read_liberty -corner $view_corner $kit_refs/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro $block_macros {
    read_liberty -corner $view_corner $kit_refs/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_liberty -corner $view_corner [file dirname $slice_lef]/vpp_slice_$view_corner.lib
read_db [stage_dir final]/$block_name.odb
read_spef [stage_dir final]/$block_name.spef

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
