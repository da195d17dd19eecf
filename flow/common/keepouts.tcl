# Repair keep-outs of the floorplan, as placement blockages while a repair runs

proc keepouts_add {} {
  source $::env(PLAN_TCL)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set made {}
  foreach keepout $repair_keepouts {
    lassign $keepout name x0 y0 x1 y1
    lappend made [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  return $made
}

proc keepouts_remove {made} {
  foreach blockage $made {
    odb::dbBlockage_destroy $blockage
  }
}
