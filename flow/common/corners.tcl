# Slow and fast corners in one session, for the tree and the repairs after it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}

define_corners slow fast
foreach corner {slow fast} {
  set upper [string toupper $corner]
  foreach lib [concat $::env(${upper}_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(BLOCK_LIB_$upper)]} {
    read_liberty -corner $corner $::env(BLOCK_LIB_$upper)
  }
}
