# Parts of the place-and-route tool's own sign-off aim, for a level that names them.
# NOISE_CURES = 0 turns off its buffering of nets against switching neighbours,
# which no limit of the specification asks for: at the top it split the long
# relay wires over the slices and put their buffers beside the column channels.
if {[info exists ::env(NOISE_CURES)] && $::env(NOISE_CURES) ne ""} {
  set_signoff_parts -noise_cures $::env(NOISE_CURES)
}

# Price of speed in area at placement, where the top's repair stopped with
# room to spare and advised a higher price. Later stages, which read the
# setting back from the database, go back to the default.
if {[info exists ::env(PLACE_AREA_PER_PERIOD)] && $::env(PLACE_AREA_PER_PERIOD) ne ""} {
  if {[file tail $::env(STAGE_DIR)] eq "place"} {
    set_opt_config -area_per_period $::env(PLACE_AREA_PER_PERIOD)
  } else {
    set_opt_config -area_per_period 1.2
  }
}
