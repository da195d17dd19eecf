# Parts of the place-and-route tool's own sign-off aim, for a level that names them.
# NOISE_CURES = 0 turns off its buffering of nets against switching neighbours,
# which no limit of the specification asks for: at the top it split the long
# relay wires over the slices and put their buffers beside the column channels.
if {[info exists ::env(NOISE_CURES)] && $::env(NOISE_CURES) ne ""} {
  set_signoff_parts -noise_cures $::env(NOISE_CURES)
}
