# Hand-off constraints of one mode

source $::env(LEVEL_SETUP)
set mode_sdc $::env(MODE_SDC)
set sdc_out $::env(SDC_OUT)
puts "handoff: $block_name constraints of [file tail $mode_sdc] from the final layout"

# Load the final layout at both corners
lassign $level_views block_lefs block_libs reader
read_kit_lefs $block_macros
foreach lef $block_lefs { read_lef $lef }
read_kit_libs $block_macros $corners $block_libs
read_db [stage_dir final]/$block_name.odb
read_spef [stage_dir final]/$block_name.spef

# Resolve the port budgets against the built clock tree
# The SDC counts its budgets from the register nearest the mean clock arrival, which only a
# propagated tree can name.
set ::clock_tree_built 1
$reader $mode_sdc
set_propagated_clock [all_clocks]
end_on_failures

# Write the mode's constraints with every value resolved
write_sdc -no_timestamp $sdc_out
puts "handoff: wrote $sdc_out"
