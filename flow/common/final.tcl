source flow/common/corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

# Legality, supplies and the router's own rule check
check_placement -verbose
global_connect
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt
puts "final: [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount] router violations"

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def

# A layout with shorts gets no parasitics. Its database and DEF still go on
# to the GDS and the rule checks, and the stage reports no timing.
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "final: no extraction: $message"
  report_design_area
  exit
}
write_spef $::env(STAGE_DIR)/final.spef
# The parasitics go to each corner by name. Read once for both corners, the
# fast corner's hold on the top's host response inputs read +0.7 ps here and
# -4.2 ps at sign-off.
source flow/common/budgets.tcl
budgets_on_spef $::env(STAGE_DIR)/final.spef

# Timing on extracted wires, one corner after the other
report_design_area
report_cell_usage
report_tns
report_wns
report_worst_slack -min
foreach corner {slow fast} {
  puts "final: corner $corner"
  report_check_types -max_delay -min_delay -corner $corner
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
