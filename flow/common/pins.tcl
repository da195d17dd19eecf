# Every port gets exactly one side
set sided {}
foreach entry $pin_sides {
  lassign $entry side patterns begin end
  set edge [dict get {south bottom north top west left east right} $side]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[dict exists $sided $name]} {
        error "pins: $name matches both [dict get $sided $name] and $side"
      }
      dict set sided $name $side
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "pins: nothing matches $patterns on the $side edge"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  puts "pins: [llength $names] on the $side edge, $begin to $end um"
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $sided [$bterm getName]]} {
    error "pins: [$bterm getName] has no side"
  }
}

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
  -min_distance $::env(PIN_MIN_DISTANCE)
