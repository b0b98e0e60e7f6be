# Top layout picture

set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The final DEF names its generated vias after the platform technology LEF
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_refs/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Draw cells, macros and wires without pin markers
# Without a window, save_image takes a single display option and ignores set_display_controls.
save_image -width 2000 -display_option {"Shape Types/Pins" false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
