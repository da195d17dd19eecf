# Row ends kept free of cells
# Rows stop at each macro's halo and at the core's edge, and their rails reach
# the grid only where an M5 strap crosses them, so the stretch between a row's
# end and its first strap is fed from one side. A clock buffer placed 3.7 um from the strap
# dropped 7.4 mV (1.06%) in sign-off's static drop check, against 0.6%. Each
# such stretch, less the 1.08 um next to its strap, gets a placement blockage.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set near [expr {round(1.08 * $dbu)}]

# Straps of the supply nets on M5, as their centres and spans
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

# End caps and taps, which stay where they are
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Ends of each row segment, less the fixed cells on them
set blocked 0
set area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set xs {}
  foreach strap $straps {
    lassign $strap x bottom top
    if {$x > $x0 && $x < $x1 && $bottom <= $y0 && $top >= $y1} {
      lappend xs $x
    }
  }
  if {![llength $xs]} {
    set ends [list [list $x0 $x1]]
  } else {
    set xs [lsort -integer $xs]
    set ends [list [list $x0 [expr {[lindex $xs 0] - $near}]] [list [expr {[lindex $xs end] + $near}] $x1]]
  }
  set cells [expr {[dict exists $fixed $y0] ? [lsort -integer -index 0 [dict get $fixed $y0]] : {}}]
  foreach end $ends {
    lassign $end left right
    set pieces {}
    foreach cell $cells {
      lassign $cell cell_left cell_right
      if {$cell_right <= $left || $cell_left >= $right} {
        continue
      }
      lappend pieces [list $left $cell_left]
      set left [expr {max($left, $cell_right)}]
    }
    lappend pieces [list $left $right]
    foreach piece $pieces {
      lassign $piece piece_left piece_right
      if {$piece_right > $piece_left} {
        odb::dbBlockage_create $block $piece_left $y0 $piece_right $y1
        incr blocked
        set area [expr {$area + double($piece_right - $piece_left) * ($y1 - $y0) / $dbu / $dbu}]
      }
    }
  }
}
puts "floorplan: $blocked row ends blocked, [format %.1f $area] um2"
