source flow/common/load.tcl
read_db $::env(STAGE_IN)
source flow/common/timing.tcl
source flow/common/scan.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Chains by location
scan_stitch $::env(STAGE_DIR)/scan_chains.json
global_connect

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# Placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def
