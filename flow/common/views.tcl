source flow/common/load.tcl
read_db $::env(STAGE_IN)

# Without the input drivers, which the timing model would add to every arc
set sdc_views 1
source flow/common/timing.tcl
estimate_parasitics -placement

set design $::env(DESIGN_NAME)
set suffix [dict get {SLOW SS FAST FF TYPICAL TT} $::env(CORNER)]
write_timing_model -library_name ${design}_$suffix $::env(STAGE_DIR)/${design}_$suffix.lib

if {$::env(CORNER) eq "SLOW"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
