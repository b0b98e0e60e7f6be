# Slice settings

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
foreach lib {kit checks stage report} { source $flow_root/flow/lib/$lib.tcl }

set block_name vpp_slice
set block_macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set block_sdc $flow_root/constraints/vpp_slice/func.sdc
set block_shift_sdc $flow_root/constraints/vpp_slice/shift.sdc

# Views of the hardened blocks inside, and the reader of this level's constraints
set level_views {{} {} read_constraints}

# Line stores, north to south, by the wrapper instance that holds each macro
set sram_pairs {{u_luma_a u_luma_b} {u_chroma u_deblocked}}

# Core outline: the build configuration's settings
source_config
set target_utilization 0.52
set aspect_ratio 2.0
set core_margin 5.0

# Macro spacing
# Rows stop 10 um short of a line store. Two stores back to back keep 20 um, which is blocked.
set sram_halo 10.0
set sram_back_gap 20.0
set south_band 350.0

# Pin pitch on the edges, in tracks
set lane_pitch_tracks 4
set south_pitch_tracks 8

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# Global placement
set place_density 0.60
