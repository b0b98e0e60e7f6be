# Flat design of both levels

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set sdc $::env(FLAT_[string toupper $mode]_SDC)
file mkdir $out

# Load one corner and both netlists, and each level's parasitics, the slice's once for each instance
# One corner a session, as sign-off times them.
proc load_flat_design {} {
    define_corners $::corner
    foreach lib [corner_lib_files $::corner $::macros] { read_liberty -corner $::corner $lib }
    read_verilog $::env(FLAT_SLICE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design arvensis_vpp
    read_spef $::env(FLAT_TOP_SPEF)
    foreach name $::slices { read_spef -path $name $::env(FLAT_SLICE_SPEF) }
}
