# Trial global route of a placed level, for the use of each layer
source flow/common/load.tcl
read_db $::env(STAGE_IN)
source flow/common/timing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -allow_congestion -verbose \
  -guide_file $::env(STAGE_DIR)/route.guide \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
report_wire_length -summary

# Slow-corner setup on the routes' own layers
estimate_parasitics -global_routing
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
