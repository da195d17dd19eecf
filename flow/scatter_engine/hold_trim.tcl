# Hold padding beyond need, taken out before the eco stage's repair
# The tree stage and the global routes pad hold on estimated wires. On the
# extracted wires some of that padding is more than the fast corner needs, and
# on a path that misses setup it costs about twice its fast delay at the slow
# corner. A hold buffer on such a path goes where the hold slack through it,
# less its own fast delay, stays above HOLD_TRIM_MARGIN ps.
set trim_margin $::env(HOLD_TRIM_MARGIN)

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Hold buffers on paths that miss setup, worst first
set candidates {}
foreach inst [get_cells -quiet hold*] {
  set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
  if {$output eq ""} {
    continue
  }
  set setup [pin_value $output slack_max]
  if {$setup ne "" && $setup < 0} {
    lappend candidates [list $setup [get_full_name $inst]]
  }
}
puts "hold trim: [llength $candidates] hold buffers on paths that miss setup"

set removed 0
foreach candidate [lsort -real -index 0 $candidates] {
  set name [lindex $candidate 1]
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    continue
  }
  set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
  set setup [pin_value $output slack_max]
  set hold [pin_value $output slack_min]
  if {$setup eq "" || $hold eq "" || $setup >= 0} {
    continue
  }
  set delay 0
  foreach edge {rise fall} {
    set before [pin_value $input arrival_min_$edge]
    set after [pin_value $output arrival_min_$edge]
    if {$before eq "" || $after eq ""} {
      set delay 1e9
    } else {
      set delay [expr {max($delay, $after - $before)}]
    }
  }
  if {$hold - $delay > $trim_margin} {
    remove_buffers $name
    incr removed
  }
}
puts "hold trim: $removed hold buffers taken out"
report_tns
report_wns
report_worst_slack -min
