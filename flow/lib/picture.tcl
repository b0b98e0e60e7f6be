# Layout picture from a stage's DEF

set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Every DEF of the flow names its generated vias after the platform technology LEF
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(PICTURE_MACROS) { read_lef $kit_refs/sg13g2_sram/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

# Draw cells and pins, leave out the supply straps and routing
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
save_image -width 1600 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
