source flow/common/load.tcl
read_db $::env(STAGE_IN)
source flow/common/timing.tcl
source flow/common/scan.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fences from the floorplan, by instance name
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach fence $fences {
  lassign $fence name prefixes x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "place: fence $name holds nothing of $prefixes"
  }
  puts "place: fence $name holds $members cells"
}

# Pins again, from a first placement that lets them float on their edges
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/common/pins.tcl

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
