# Top placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/layout.tcl
top_stage_begin place floorplan
kit_routing_layers

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the top's own chains by location
set scan_report $stage_out/reports/scan_chains.rpt
source $flow_root/flow/lib/scan_stitch.tcl

check_top_constrained $stage_out/reports/check_setup.rpt

# Buffer ports, repair, legalize and report
repair_placement

stage_end
