# Top settings

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
foreach lib {kit checks stage report} { source $flow_root/flow/lib/$lib.tcl }
source $flow_root/flow/arvensis_vpp/levels.tcl
source_config

set block_name arvensis_vpp
set block_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_sdc $flow_root/constraints/arvensis_vpp/func.sdc
set block_shift_sdc $flow_root/constraints/arvensis_vpp/shift.sdc

# Slice views, made by the slice flow or its placeholder
set slice_lef $::env(SLICE_LEF)
set slice_libs [dict create slow $::env(SLICE_SLOW_LIB) fast $::env(SLICE_FAST_LIB)]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set fifos {u_fifo0 u_fifo1 u_fifo2 u_fifo3}

# Die
# West margin, channels and east margin are the specification's. The strip holds the FIFO row
# with logic rows on both sides, and a 40 um channel separates it from the slices.
set west_margin 40.0
set slice_channel 40.0
set east_margin 120.0
set strip_height 300.0
set strip_channel 40.0
set north_margin 40.0
set core_margin 5.0

# FIFO row, measured from the die's south edge
set fifo_row_y 80.0
set fifo_halo 10.0
set slice_halo 5.0

# Pin pitch on the edges, in tracks
set side_pitch_tracks 4
set south_pitch_tracks 8

# Power grid
set rail_width 0.44
set fifo_strap_width 2.0
set fifo_strap_pitch 20.0
set fifo_strap_offset 4.0
set tm1_strap_width 2.2
set tm1_strap_pitch 75.6
set tm1_strap_offset 20.0
set tm2_strap_width 3.0
set tm2_strap_pitch 100.0
set tm2_strap_offset 30.0

# Scan chains of the top's own flops
set scan_domains {clk 4 pclk 5}
set scan_sync_patterns {*stage1_q*}

# Global placement
set place_density 0.55

# Views of the hardened blocks inside, and the reader of this level's constraints
set level_views [list [list $slice_lef] $slice_libs read_top_constraints]

# Load the kit, the slice views and the design as the previous stage left it
proc top_stage_begin {stage previous} {
    stage_begin $stage $previous {*}$::level_views
}
