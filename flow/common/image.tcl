read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
