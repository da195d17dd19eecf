# Views at one corner, the slow one unless CORNER says otherwise
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}

if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) SLOW
}
foreach lib [concat $::env($::env(CORNER)_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB_$::env(CORNER))]} {
  read_liberty $::env(BLOCK_LIB_$::env(CORNER))
}
