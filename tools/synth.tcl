# Block synthesis

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "synth: $name is not set"
        exit 2
    }
    return $::env($name)
}

set top      [need SYNTH_TOP]
set sources  [need SYNTH_SOURCES]
set libs     [need SYNTH_LIBS]
set tech_lef [need SYNTH_TECH_LEF]
set sdc      [need SYNTH_SDC]
set out_dir  [need SYNTH_OUT]
set threads  [need THREADS]

puts "synth: $top from [llength $sources] files, $threads threads"
set_thread_count $threads

# Read cells, macros and layers
foreach lib $libs { read_liberty $lib }
read_lef -tech $tech_lef

# Keep scan twins, latches, tristates and delay cells out of the logic
set_dont_use [list sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* \
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*]

# Keep every register by name for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_slang -top $top {*}$sources
if {[info exists ::env(SYNTH_RESET)]} { set_reset_inputs $::env(SYNTH_RESET) }
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} { set_keep_hierarchy -all }
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The layout rebuilds buffer trees
set_layout_estimate -figures {hand_over 0.1}

file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

# Write netlist and reports
write_verilog -noattr $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns -max > $out_dir/wns.rpt
report_results
puts "synth: wrote $out_dir/$top.v"
