# Top placement

source [file join [file dirname [info script]] setup.tcl]
top_stage_begin place floorplan
kit_routing_layers

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the top's own chains by location
set scan_report $stage_out/reports/scan_chains.rpt
source $flow_root/flow/lib/scan_stitch.tcl

check_top_constrained $stage_out/reports/check_setup.rpt

# Buffer ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Legalize
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# Report
estimate_parasitics -placement
stage_reports
write_report worst_paths.rpt { report_checks -path_delay max -corner slow -group_path_count 10 -format full }

stage_end
