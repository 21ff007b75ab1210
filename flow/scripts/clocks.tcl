# Clock arrival queries shared by the stages after the tree

# Return the latest clock arrival at a clock pin at the slow corner, counted from the clock's
# rising edge. A register behind an inverter takes its rising edge from the falling one.
proc clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Return, for each clock port, the mean, earliest and latest arrival at its registers at the
# slow corner, and their count
proc register_arrivals {} {
  set arrivals {}
  foreach inst [flops] {
    set root [clock_root $inst]
    if {$root ne ""} {
      dict lappend arrivals $root [clock_arrival [get_pins [$inst getName]/CLK]]
    }
  }
  set result {}
  foreach {root values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set result $root [list [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $result
}

# Return the clock pins of the macros, as instance, pin and clock port
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![regexp {CLK$} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      while {[$driver findITerm CLK] eq "NULL"} {
        set driver [[[[$driver getFirstInput] getNet] getFirstOutput] getInst]
      }
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [clock_root $driver]]
    }
  }
  return $found
}

# Print the arrival figures of every clock and macro clock pin at the slow corner
proc report_clock_arrivals {stage} {
  set arrivals [register_arrivals]
  foreach {root figures} $arrivals {
    lassign $figures mean early late count
    puts [format "%s: clock %s, %d registers, insertion %.3f ns, skew %.3f ns (%.3f to %.3f, mean %.3f)" \
      $stage $root $count $late [expr {$late - $early}] $early $late $mean]
  }
  foreach entry [macro_clock_pins] {
    lassign $entry inst pin root
    set arrival [clock_arrival [get_pins $inst/$pin]]
    set mean [lindex [dict get $arrivals $root] 0]
    puts [format "%s: macro %s/%s at %.3f ns, %.3f ns ahead of the mean on %s" \
      $stage $inst $pin $arrival [expr {$mean - $arrival}] $root]
  }
}

# Return the register clock pins and the tree nets that a clock net drives
proc tree_loads {net} {
  set pins {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
      lappend pins $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $pins $nets]
}

# Return the earliest and latest register arrival below a clock net
proc tree_range {net} {
  lassign [tree_loads $net] pins nets
  set early 1e9
  set late -1e9
  foreach iterm $pins {
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/CLK]]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  foreach child $nets {
    lassign [tree_range $child] child_early child_late
    set early [expr {min($early, $child_early)}]
    set late [expr {max($late, $child_late)}]
  }
  return [list $early $late]
}

# Hang the given loads of a clock net behind a new buffer, and add delay cells in front of it
# until their registers arrive after low or their latest one nears high
proc delay_loads {iterms low high buffer delay_cell} {
  global balance_count
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  incr balance_count
  insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name skew_buffer_$balance_count
  set net [[lindex $iterms 0] getNet]
  set head [[$net getFirstOutput] getInst]
  lassign [tree_range $net] early late
  while {$early < $low - 0.1 && $late + 0.2 < $high} {
    incr balance_count
    set input [$head getFirstInput]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$head getName]/[[$input getMTerm] getName]] \
      -buffer_name skew_delay_$balance_count
    set head [[[$input getNet] getFirstOutput] getInst]
    lassign [tree_range $net] early late
  }
  return $net
}

# Delay the early branches of a clock tree until every register below the net arrives
# between low and high. A branch is delayed as high up as its latest register allows.
proc balance_tree {net low high buffer delay_cell} {
  lassign [tree_range $net] early late
  if {$early >= $low} {
    return
  }
  if {min($low - $early, $high - $late) >= 0.15 && [$net getBTerms] eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set net [delay_loads $loads $low $high $buffer $delay_cell]
  }

  # Delay the early registers on this net together, then each branch below it
  lassign [tree_loads $net] pins nets
  set early_pins {}
  set late -1e9
  foreach iterm $pins {
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/CLK]]
    if {$arrival < $low - 0.15} {
      lappend early_pins $iterm
      set late [expr {max($late, $arrival)}]
    }
  }
  if {[llength $early_pins] > 0 && $high - $late >= 0.15} {
    delay_loads $early_pins $low $high $buffer $delay_cell
  }
  foreach child $nets {
    balance_tree $child $low $high $buffer $delay_cell
  }
}

# Split the loads of each clock net above the fanout limit into groups by place, each behind
# a buffer at the group's centre
proc split_clock_fanout {limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      foreach load $group {
        lassign $load x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      incr count
      insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name fanout_buffer_$count \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    }
  }
  return $count
}

# Move each clock buffer that drives only sinks to the centre of its sinks, when it lies
# further away than the given distance. The tree builder places some leaf buffers on a
# macro, and legalization then pushes them hundreds of microns from their registers.
proc center_clock_leaves {distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        set sinks 0
        break
      }
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    set x [expr {int($sum_x / $sinks)}]
    set y [expr {int($sum_y / $sinks)}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $distance_um * $dbu} {
      $inst setLocation $x $y
      incr count
    }
  }
  return $count
}
