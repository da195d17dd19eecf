# Port budgets on the stage's own wires
# The SDC counts port budgets from the register nearest the mean clock
# arrival, which its helper picks from the arrivals that the timer holds when
# the SDC is read. Read before the stage's parasitics, it picks from the
# arrivals that the timer held then, in the eco and final stages from clock
# nets without wires. Where a level sets PORT_BUDGETS_ON_WIRES, each stage after
# the tree reads the constraints again once its wires are estimated or
# extracted, and then the parasitics again, since a load that a later SDC
# sets is timed only after that.
proc budgets_on_wires {} {
  return [expr {[info exists ::env(PORT_BUDGETS_ON_WIRES)] && $::env(PORT_BUDGETS_ON_WIRES)}]
}

# After estimate_parasitics with the given option
proc budgets_on_estimates {kind} {
  if {![budgets_on_wires]} {
    return
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics $kind
  puts "budgets: constraints read again on [string trimleft $kind -] wires"
}

# With a SPEF of the layout, read for each corner
proc budgets_on_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {![budgets_on_wires]} {
    return
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "budgets: constraints read again on extracted wires"
}
