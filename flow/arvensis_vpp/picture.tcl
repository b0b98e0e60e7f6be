# Top layout picture

set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_refs/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, leave out the supply straps
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows" visible false
foreach layer {Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -width 2000 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
