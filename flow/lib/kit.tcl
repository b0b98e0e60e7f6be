# IHP SG13G2 kit

set ::kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::tech_lef $::kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::cell_lef $::kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Corners: slow for setup, fast for hold, typical for the timing views only
set ::corners {slow fast}
set ::cell_lib_name {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
    typ sg13g2_stdcell_typ_1p20V_25C
}
set ::sram_lib_suffix {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
    typ typ_1p20V_25C
}

proc corner_lib_files {corner macros} {
    set files [list $::kit_refs/sg13g2_stdcell/lib/[dict get $::cell_lib_name $corner].lib]
    foreach macro $macros {
        lappend files $::kit_refs/sg13g2_sram/lib/${macro}_[dict get $::sram_lib_suffix $corner].lib
    }
    return $files
}

proc macro_lef_files {macros} {
    lmap macro $macros { string cat $::kit_refs/sg13g2_sram/lef/$macro.lef }
}

proc read_kit_lefs {macros} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_lef_files $macros] { read_lef $lef }
}

# Read the kit's views of each corner, then a hardened block's view of that corner
proc read_kit_libs {macros {corners {}} {block_libs {}}} {
    if {![llength $corners]} { set corners $::corners }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_lib_files $corner $macros] { read_liberty -corner $corner $lib }
        if {[dict exists $block_libs $corner]} { read_liberty -corner $corner [dict get $block_libs $corner] }
    }
}

# Cells the layout must not add
proc kit_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
        sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
}

proc kit_parasitics {} {
    source $::platform_dir/setRC.tcl
}

# Tracks on the cells' grid: 0.48 um across sites, 0.42 um along rows
proc kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Signals stay on Metal2 to Metal5
proc kit_routing_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

set ::tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ::site CoreSite
set ::row_height 3.78
set ::site_width 0.48
set ::manufacturing_grid 0.005
