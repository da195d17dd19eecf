read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(IMAGE_DEF)

# Cells and macros over the upper straps; the rails would hide the cells
set options {}
foreach layer {M1 M2 M3 M4} {
  lappend options [list "Layers/$layer" false]
}
lappend options {"Nets/Power" false} {"Nets/Ground" false}
set args {}
foreach option $options {
  lappend args -display_option $option
}
save_image {*}$args -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
