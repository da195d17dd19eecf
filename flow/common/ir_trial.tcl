# Trial static drop on a placed level, with estimated power at the typical corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
foreach lib [concat $::env(TYPICAL_LIB_FILES) [glob $::env(STAGE_DIR)/*.lib]] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# A grid of other straps over the same placement, to size them
if {[info exists ::env(IR_REGRID)]} {
  pdngen -ripup
  pdngen -reset
  source $::env(PDN_TCL)
  pdngen
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# M8 and M9 have no resistance in the platform, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Activity: the register banks of the peak workload toggle every few cycles
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
estimate_parasitics -placement
report_power

foreach net {VDD VSS} {
  if {[info exists ::env(IR_SOURCES)]} {
    analyze_power_grid -net $net -vsrc $::env(STAGE_DIR)/$net.vsrc \
      -voltage_file $::env(STAGE_DIR)/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -fed_at_ports \
      -voltage_file $::env(STAGE_DIR)/$net.voltage.csv
  }
}
