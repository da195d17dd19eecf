# Scan insertion by odb: swap flops for their scan twins after the floorplan,
# and stitch the chains by location after global placement.

# A count of the settings, as an expression of the RTL package's parameters
proc scan_count {expression} {
  set file [open $::env(SCAN_PACKAGE)]
  set text [read $file]
  close $file
  set values {}
  foreach {match name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} $text] {
    lappend values $name $value
  }
  set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]]
  foreach name $names {
    set expression [regsub -all "\\m$name\\M" $expression [dict get $values $name]]
  }
  return [expr $expression]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Follow a clock pin back through buffers, inverters and clock gates to its
# port. Anything else on the way ends the walk with that cell's name.
proc scan_clock_root {iterm} {
  global scan_root_cache
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set key [$net getName]
  if {[info exists scan_root_cache($key)]} {
    return $scan_root_cache($key)
  }
  set root {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [scan_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|BUF|INV|HB)} $master]} {
        set input [$inst findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]]
        set root [scan_clock_root $input]
      } else {
        set root "cell:[$inst getName]"
      }
    }
  }
  set scan_root_cache($key) $root
  return $root
}

# The input stage register behind a driver, through buffers and inverters,
# or nothing where the RTL tied the port low
proc scan_stage_of {driver} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE} $master]} {
    return ""
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    set net [[$inst findITerm A] getNet]
    set next [scan_driver $net]
    if {$next eq ""} {
      error "scan: the input stage behind [$inst getName] has no driver"
    }
    return [scan_stage_of $next]
  }
  if {![regexp {^DFF} $master]} {
    error "scan: scan_out is driven by [$inst getName] ($master), not by an input stage register"
  }
  return [$inst getName]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock $::env(SCAN_CLOCK)
  set scan_en [scan_port_net $block scan_en]
  set swapped 0
  set kept {}
  set stage_pattern [expr {[info exists ::env(SCAN_INPUT_STAGE)] ? $::env(SCAN_INPUT_STAGE) : ""}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w*|SDF\w*|DLL\w*|DHL\w*)_ASAP7_75t_(\w+)$} $master -> stem flavour]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$stage_pattern ne "" && [string match $stage_pattern [$inst getName]]} {
      lappend kept "[$inst getName] ($master, scan input stage)"
      continue
    }
    if {$root ne $clock} {
      lappend kept "[$inst getName] ($master, clock $root)"
      continue
    }
    # SDFH has only QN, like DFFHQN, so the swap keeps the logic's polarity.
    if {![regexp {^DFFHQNx([123])$} $stem -> strength]} {
      error "scan: [$inst getName] is a $master, which has no scan twin of the same polarity"
    }
    set twin [$db findMaster "SDFHx${strength}_ASAP7_75t_${flavour}"]

    # The twin has two more pins, which swapMaster refuses: rebuild the cell.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL" && $net ne ""} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops on $clock swapped for scan flops"
  puts "scan: [llength $kept] registers left out of the chains"
  foreach line $kept {
    puts "scan:   $line"
  }
  if {$swapped == 0} {
    error "scan: no flop found on $clock"
  }
}

# Location of the clock buffer that drives a flop, or the flop's own
proc scan_leaf_location {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && $net ne ""} {
    set driver [scan_driver $net]
    if {$driver ne "" && [regexp {^(BUF|INV|HB|ICG)} [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getLocation]
    }
  }
  return [$inst getLocation]
}

proc scan_stitch {description {by_leaf 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains [scan_count $::env(SCAN_CHAINS)]
  set first_bit [scan_count $::env(SCAN_FIRST_BIT)]
  set limit $::env(SCAN_MAX_LENGTH)
  set first_pattern $::env(SCAN_SYNC_FIRST)
  set second_pattern $::env(SCAN_SYNC_SECOND)
  set dbu [$block getDefUnits]

  # Scan flops, with each synchronizer's first stage tied to its second
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set units {}
  set partnered {}
  dict for {name inst} $flops {
    if {[dict exists $partnered $name]} {
      continue
    }
    if {[string first $first_pattern $name] >= 0} {
      set second [string map [list $first_pattern $second_pattern] $name]
      if {![dict exists $flops $second]} {
        error "scan: no second stage $second for $name"
      }
      dict set partnered $second 1
      lappend units [list $inst [dict get $flops $second]]
    } elseif {[string first $second_pattern $name] < 0} {
      lappend units [list $inst]
    }
  }
  dict for {name inst} $flops {
    if {[string first $second_pattern $name] >= 0 && ![dict exists $partnered $name]} {
      lappend units [list $inst]
    }
  }
  # Chains over the limit are still stitched, so that the layout goes on,
  # and the floorplan check fails on them.
  set total [dict size $flops]
  if {$total > $chains * $limit} {
    puts "scan: $total flops do not fit $chains chains of $limit"
  }

  # Snake through bands of the die, two bands a chain, so that every chain
  # starts and ends near the west edge where its ports are. Once the clock
  # tree stands, the flops of one leaf buffer follow each other in a band,
  # so that a shift hop seldom crosses between branches of the tree, where
  # the derates leave it short of hold.
  set die [$block getDieArea]
  set band [expr {double([$die yMax] - [$die yMin]) / (2 * $chains)}]
  set keyed {}
  foreach unit $units {
    set last [lindex $unit end]
    lassign [$last getLocation] x y
    set row [expr {int(($y - [$die yMin]) / $band)}]
    set leaf_x [expr {$by_leaf ? [lindex [scan_leaf_location $last] 0] : $x}]
    set sign [expr {$row % 2 ? -1 : 1}]
    lappend keyed [list $row [expr {$sign * $leaf_x}] [expr {$sign * $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }

  # Cut into chains of equal length; a unit never straddles a cut
  set chain_list {}
  set current {}
  set done 0
  set index 0
  foreach unit $ordered {
    foreach inst $unit {
      lappend current $inst
    }
    set target [expr {round(double($total) * ($index + 1) / $chains)}]
    if {$done + [llength $current] >= $target && $index < $chains - 1} {
      lappend chain_list $current
      incr done [llength $current]
      set current {}
      incr index
    }
  }
  lappend chain_list $current

  set lockup [$db findMaster $::env(SCAN_LOCKUP_CELL)]
  set out [open $description w]
  puts $out "\{\n \"chains\": \["
  set lengths {}
  for {set i 0} {$i < [llength $chain_list]} {incr i} {
    set chain [lindex $chain_list $i]
    set bit [expr {$first_bit + $i}]
    set scan_in [scan_port_net $block "scan_in\[$bit\]"]

    # Where the RTL registers the chain input, the port scan_out carries the
    # register's output until now, and the chain starts from that net.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    set stage ""
    if {$old ne "NULL" && $old ne ""} {
      set driver [scan_driver $old]
      if {$driver ne ""} {
        set stage [scan_stage_of $driver]
      }
      # The net keeps the port's name until now. Written out with that name
      # it would join the port again in the netlist, beside the latch.
      if {$stage ne ""} {
        $old rename "scan_stage_$bit"
        set scan_in $old
      }
    }

    # Chain input, then each QN into the next SI
    set previous $scan_in
    set entries {}
    set position 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
      }
      lappend entries "   \{\"flop\": \"[string map {\\ \\\\ \" \\\"} [$inst getName]]\", \"inversions_in\": $position, \"inversions_out\": [expr {[llength $chain] - $position}]\}"
      set previous $net
      incr position
    }

    # Lockup latch at the end, on the last flop's clock
    set last [lindex $chain end]
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$bit"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED

    # The port was tied low or held the input stage: give it a net of its own
    if {$old ne "NULL" && $old ne ""} {
      $port disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
    set chain_out [odb::dbNet_create $block "scan_out_$bit"]
    $port connect $chain_out
    [$latch findITerm Q] connect $chain_out

    lappend lengths [llength $chain]
    set comma [expr {$i < [llength $chain_list] - 1 ? "," : ""}]
    set stage_entry [expr {$stage eq "" ? "" : "\"input_stage\": \"[string map {\\ \\\\ \" \\\"} $stage]\", "}]
    puts $out "  \{\"scan_in\": \"scan_in\[$bit\]\", \"scan_out\": \"scan_out\[$bit\]\", $stage_entry\"lockup\": \"[$latch getName]\", \"length\": [llength $chain], \"flops\": \["
    puts $out "[join $entries ",\n"]\n  \]\}$comma"
  }
  puts $out " \]\n\}"
  close $out

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: $total flops in [llength $lengths] chains of $shortest to $longest"
  if {$longest > 1.05 * $shortest} {
    error "scan: chain lengths $shortest to $longest differ by more than 5%"
  }
  if {$longest > $limit} {
    puts "scan: chains of $longest flops are over the limit of $limit"
  }
}

# Lockup latches where the top's input stages enter a block's chains
# The block's tree is balanced apart from the top's, so each entry gets a
# latch on the input stage's own clock, placed beside it, that holds the bit
# until the falling edge.
proc scan_entry_lockups {} {
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [scan_driver [$iterm getNet]]
      if {$driver eq ""} {
        error "scan: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      set stage [$block findInst [scan_stage_of $driver]]
      if {![regexp {\[(\d+)\\?\]} [$stage getName] -> bit]} {
        error "scan: no chain number in [$stage getName]"
      }

      # The stage's output now feeds the latch, which drives the old net
      set output [$stage findITerm QN]
      set net [$output getNet]
      set name "scan_lockup_entry_$bit"
      set latch_input [odb::dbNet_create $block "${name}_d"]
      $output disconnect
      $output connect $latch_input
      set latch [odb::dbInst_create $block $lockup $name]
      [$latch findITerm D] connect $latch_input
      [$latch findITerm Q] connect $net
      [$latch findITerm CLK] connect [[$stage findITerm CLK] getNet]
      $latch setLocation {*}[$stage getLocation]
      $latch setPlacementStatus PLACED
      incr count
    }
  }
  puts "scan: $count lockup latches at the entries into the blocks' chains"
  return $count
}
