source flow/common/load.tcl
read_db $::env(STAGE_IN)
set spef [file rootname $::env(STAGE_IN)].spef
read_spef $spef

# Without the input drivers, which the timing model would add to every arc
set sdc_views 1
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

# The SDC's loads are timed only after the parasitics are read again.
read_spef $spef

set design $::env(DESIGN_NAME)
set suffix [dict get {SLOW SS FAST FF TYPICAL TT} $::env(CORNER)]
report_clock_latency
write_timing_model -library_name ${design}_$suffix $::env(STAGE_DIR)/${design}_$suffix.lib

# Abstract, netlist and the constraints as the timer holds them, once
if {$::env(CORNER) eq "SLOW"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
  write_verilog $::env(STAGE_DIR)/$design.v
  write_sdc $::env(STAGE_DIR)/$design.sdc
}
