source flow/common/corners.tcl
read_db $::env(STAGE_IN)
source tools/pnr_parts.tcl
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {[info exists ::env(WIRE_RC_LAYERS)]} {
  set_wire_rc -signal -layers $::env(WIRE_RC_LAYERS)
}
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
source flow/common/layers.tcl

# A buffer at each port that meets logic
# Sign-off wants a buffer or inverter between every port and the logic behind
# it. Placement leaves some inputs on a gate beside their hold buffer, and
# some outputs on the gate that makes them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# With drivers_only, only the outputs whose driver is no buffer or inverter:
# after stitching, a chain may also take a scan input from an output's net
# behind its port buffer, which sign-off accepts.
proc buffer_ports {clock_ports {drivers_only 0}} {
  set port_buffers 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {$drivers_only} {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set iterms [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    }
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 0 || [llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV|HB)}]] == 0} {
      continue
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    if {$drivers_only} {
      # At its pin, so that the wire from the chain's end stays open to repair
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      set pin [$bterm getBBox]
      set core [[ord::get_db_block] getCoreArea]
      set master [$inst getMaster]
      $inst setLocation \
        [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setPlacementStatus PLACED
    }
    incr port_buffers
  }
  return $port_buffers
}
puts "cts: [buffer_ports $clock_ports] ports buffered"
detailed_placement

if {[info exists ::env(CLOCK_GATE_CLONES_TCL)]} {
  source $::env(CLOCK_GATE_CLONES_TCL)
}

# Register tree
# Each macro clock pin sits behind its own clock gate. The builder balances
# those gated branches against the registers, so the macros are clocked with
# the registers that feed them.
set tree_options {}
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
source tools/cts_options.tcl
if {[info exists ::env(CLOCK_TREE_TCL)]} {
  source $::env(CLOCK_TREE_TCL)
} else {
  clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    {*}$tree_options {*}$cts_tool_options
}
set_propagated_clock [all_clocks]

# Chains by location and leaf buffer, where the level stitches them here
if {$::env(SCAN_STITCH_STAGE) eq "cts"} {
  source flow/common/scan.tcl
  scan_stitch $::env(STAGE_DIR)/scan_chains.json 1
  if {[info exists ::env(BLOCK_SCAN_CHAINS)]} {
    scan_entry_lockups
  }
  global_connect
  # A chain that ends on a lockup latch drives its scan output directly
  puts "cts: [buffer_ports $clock_ports 1] scan outputs buffered after stitching"
  detailed_placement
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/budgets.tcl
budgets_on_estimates -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# Setup at SS, then hold at both corners, outside the repair keep-outs
source flow/common/keepouts.tcl
set keepouts [keepouts_add]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
keepouts_remove $keepouts
check_placement -verbose

# Tree and timing reports
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        puts "cts: macro clock [get_full_name $pin]"
        report_arrival -scene slow $pin
      }
    }
  }
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DIR)/cts.odb
