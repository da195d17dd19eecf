# Clock gates cloned along their registers
# Placed by its enable, one gate can clock registers along the whole north
# band (the intake register's 517 span 545 um), and the builder's tree below
# it then runs deeper than the rest of the clock, so the port registers behind
# it come late. A gate whose registers span more than CLOCK_GATE_SPAN um gets
# clones on the same clock and enables, each clocking one stretch of the
# registers and placed at that stretch's middle.
set block [ord::get_db_block]
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # The gate's loads along the longer side of their spread
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set span [expr {max($span_x, $span_y)}]
  if {$span <= $span_limit} {
    continue
  }
  set parts [expr {int(ceil(double($span) / $span_limit))}]
  set loads [lsort -integer -index $axis $loads]

  # Stretches of equal count, the first kept on the gate itself
  set count [llength $loads]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set stretch [lrange $loads $first $last]
    if {$part == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$part"]
      foreach iterm [$gate getITerms] {
        set pin_net [$iterm getNet]
        if {[$iterm isInputSignal] && $pin_net ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_clone_$part"]
      [$driver findITerm GCLK] connect $clone_net
      foreach load $stretch {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap load $stretch {lindex $load 0}]] / [llength $stretch]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap load $stretch {lindex $load 1}]] / [llength $stretch]}]
    $driver setLocation $middle_x $middle_y
    $driver setPlacementStatus PLACED
  }
}
puts "cts: $clones clock gate clones"
detailed_placement
