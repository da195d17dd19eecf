# Clock insertion delay and skew of one level at one corner

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# Final netlist with sign-off's parasitics, or a layout with estimated ones
if {$::env(CLOCK_LAYOUT) ne ""} {
  if {[file extension $::env(CLOCK_LAYOUT)] eq ".odb"} {
    read_db $::env(CLOCK_LAYOUT)
  } else {
    foreach lef $::env(CLOCK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CLOCK_LAYOUT)
  }
  if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
  }
} else {
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_LEVEL)
  read_spef $::env(CLOCK_SPEF)
}

# Functional constraints with the tree's own delays
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Skew and insertion are figures of the tree itself, so the OCV derates are taken off;
# timing with them is for sign-off and the flat run.
unset_timing_derate

# A slice's tree counts at the top through its view's internal latency
puts "clock: sinks [llength [all_registers -clock_pins -clock [get_clocks clk]]]"
report_clock_latency -clock clk -include_internal_latency -digits 1
