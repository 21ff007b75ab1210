# Timing ECO on the routed chip, in two rounds of their own sessions. The first works on the
# routed chip and balances its clock trees again; the second repairs what the routes of the
# first left, since every net that a round changes is timed by estimate until it is routed
# and extracted. The second round changes no net's pins in its setup repair: it sizes cells
# and times their nets again on the extracted wires, so that its figures hold after the
# reroute.

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
source flow/scripts/clocks.tcl
source flow/scripts/diodes.tcl
set build $design(build)
set_thread_count $design(threads)

set round 1
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
}
switch $round {
  1 { set input route; set output eco1 }
  2 { set input eco1; set output eco }
  default { error "no ECO round $round" }
}
puts "eco: round $round from $input.odb to $output.odb"

# Read the constraints, and repair hold at the input pads against minimum input delays below
# the interface's, so that the ports keep at sign-off the hold that release 1.1 had there
proc read_eco_constraints {} {
  global eco
  read_constraints
  foreach {clock edge delay ports} $eco(input_min_delays) {
    set_input_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] -min \
      [expr {$delay - $eco(input_hold_margin_ns)}] [get_ports $ports]
  }
}

read_db $build/$input.odb
read_libraries
set ::clock_tree_built 1
read_eco_constraints
set block [ord::get_db_block]
set reports $build/reports

foreach cell $synth(dont_use) {
  set_dont_use [get_lib_cells */$cell]
}

# Time the routed wires as sign-off extracts them. The placement estimate is made first, so
# that a net that the ECO changes is timed by its estimate until it is routed; without one
# the changed nets were timed with no wire (run 31: the first round's split of ring bank 2's
# data-clock net was balanced at 3.176 ns and routed at 3.383 ns)
estimate_parasitics -placement
read_routes $build/$input.spef
report_clock_arrivals eco_before
report_wns
report_worst_slack -min
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before repair"

# Note each net's pins and each cell's master and place, to find what the repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set cells([$inst getName]) "[[$inst getMaster] getName] [$inst getLocation]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Time the nets again after cells were swapped outside the resizer's own commands. A swap
# leaves its nets marked as changed, and the next resizer command stops on them (EST-0104,
# run 33's second round after its late branches were trimmed). The estimate is made again,
# the extracted wires read again, and every net whose pins differ from the routed chip's is
# estimated again, so that it is not timed on the routes of its old pins.
proc time_nets_again {} {
  global build input pins
  estimate_parasitics -placement
  read_routes $build/$input.spef
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
      est::estimate_parasitic_net [get_nets $name]
      incr changed
    }
  }
  puts "eco: nets timed again on the extracted wires, $changed changed nets by estimate"
}

# Repair on the extracted parasitics. The global routes are rebuilt so that the repair can
# route the nets that it changes incrementally.
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $global_route(clock_layers) -]
foreach {layer adjustment} $global_route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Balance the clock trees again on the extracted wires, inside the incremental route so that
# the new nets are routed. The routed wires move each branch
# differently from the estimate, so the early branches are delayed below their gates, and
# the macro clock pins behind further buffers, until every sink of a main clock arrives
# within the window of its latest register.
set balance_count 0
if {$round == 1} {
  puts "eco: [split_slow_clock_nets $eco(clock_slew_ns) $eco(clock_split_buffer)] clock nets split for slew"
  set balance_count 0
  set arrivals [register_arrivals]
  foreach port $cts(balanced_clocks) {
    set late [lindex [dict get $arrivals $port] 2]
    set high [expr {$late - $eco(route_growth_ns)}]
    puts "eco: $port: [tap_free_gates $port [expr {$late - $eco(skew_window_ns)}] $high] always-open gates delayed in front"
    balance_tree [pad_core_net $port] [expr {$late - $eco(skew_window_ns)}] $high \
      $cts(skew_buffer) $cts(skew_delay_cell)
  }
  # The clock pins of a macro that share a net move together, so that a port's functional
  # and BIST clocks stay on one net. They stop further short of the latest register than the
  # registers do, so that the registers that capture their reads can be set the read lead
  # after them without passing the latest register.
  set macro_delays 0
  set groups {}
  foreach entry [macro_clock_pins] {
    lassign $entry inst pin root
    set net [[[$block findInst $inst] findITerm $pin] getNet]
    dict lappend groups "$inst [$net getName] $root" $pin
  }
  dict for {key pin_names} $groups {
    lassign $key inst net root
    set low [expr {[lindex [dict get $arrivals $root] 2] - $eco(macro_window_ns)}]
    set clock_pins [lmap pin $pin_names {get_pins $inst/$pin}]
    for {set count 0} {$count < $cts(macro_delay_max) && [clock_arrival [lindex $clock_pins 0]] < $low} {incr count} {
      incr macro_delays
      insert_buffer -load_pins $clock_pins -buffer_cell $cts(macro_delay_cell) \
        -buffer_name macro_delay_$macro_delays
    }
  }
  puts "eco: balancing added $balance_count cells on register branches and $macro_delays before macro pins"
  report_clock_arrivals eco_balanced
}

# The routes of the first round's balancing cells can take a branch past the insertion
# limit. On the extracted wires of that round, the delay cell nearest above each register
# later than the target is swapped for a buffer, while every register below it stays
# inside the skew window of the target.
proc trim_late_branches {port target window} {
  global eco
  set swapped 0
  for {set pass 0} {$pass < $eco(late_trim_passes)} {incr pass} {
    set cells {}
    foreach inst [flops] {
      if {[clock_root $inst] ne $port || [clock_arrival [get_pins [$inst getName]/CLK]] <= $target} {
        continue
      }
      set iterm [$inst findITerm CLK]
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_dlygate* $master] && ![string match read_align_* [$cell getName]]} {
          dict set cells [$cell getName] 1
          break
        }
        if {[[$cell getMaster] isPad]} {
          break
        }
        set iterm [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell getFirstInput]}]
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    set changed 0
    foreach name [dict keys $cells] {
      set cell [[ord::get_db_block] findInst $name]
      set master [[$cell getMaster] getName]
      replace_cell $name $eco(late_trim_cell)
      lassign [tree_range [[$cell getFirstOutput] getNet]] early late
      if {$early < $target - $window} {
        replace_cell $name $master
        continue
      }
      incr swapped
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
if {$round == 2} {
  foreach port $cts(balanced_clocks) {
    puts "eco: $port: [trim_late_branches $port $eco(late_target_ns) $eco(late_trim_window_ns)] delay cells above late registers swapped for buffers"
  }
  time_nets_again
  report_clock_arrivals eco_trimmed
}

# Size up the driver of a clock net whose pins still arrive slower than the limit on the
# extracted wires of the first round. Sizing keeps the net's pins and wires.
proc size_slow_clock_drivers {target} {
  global cts eco
  set nets {}
  foreach port $cts(clocks) {
    lappend nets {*}[clock_nets [pad_core_net $port]]
  }
  set count 0
  foreach net $nets {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![[[$iterm getInst] getMaster] isPad]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $target} {
      continue
    }
    set master [[$driver getMaster] getName]
    set step [lsearch $eco(clock_size_ladder) $master]
    if {$step < 0 || $step == [llength $eco(clock_size_ladder)] - 1} {
      puts [format "eco: %s at up to %.3f ns, its driver %s (%s) has no larger size" \
        [$net getName] $worst [$driver getName] $master]
      continue
    }
    set larger [lindex $eco(clock_size_ladder) [expr {$step + 1}]]
    replace_cell [$driver getName] $larger
    incr count
    puts [format "eco: %s at up to %.3f ns, its driver %s sized from %s to %s" \
      [$net getName] $worst [$driver getName] $master $larger]
  }
  return $count
}
if {$round == 2} {
  puts "eco: [size_slow_clock_drivers $eco(clock_slew_ns)] clock drivers sized up for slew"
  time_nets_again
}

# Latest register below one load of a clock net: the load's own arrival for a register or
# macro pin, the latest register of its output net for a buffer, gate or delay cell
proc load_latest {iterm} {
  set inst [$iterm getInst]
  set output [$inst getFirstOutput]
  if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL" ||
      [[$output getNet] getSigType] ne "CLOCK"} {
    return [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  return [lindex [tree_range [$output getNet]] 1]
}

# A load that can move behind a buffer: a clock sink or a cell that drives the tree on, not
# an antenna diode, which protects the net where it sits
proc movable_load {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] isBlock] || [$inst getFirstOutput] ne "NULL"}]
}

# The port at the root of a clock net, traced back through buffers, gates and the pad
proc net_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      set net [[$inst findITerm pad] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return ""
}

# A clock net with more loads than the Liberty fanout limit hangs two of its loads behind
# one buffer at their centre, until it is within the limit. The two are the nearest pair
# whose registers stay the buffer's delay short of the latest register of the clock. Liberty
# counts an antenna diode as a load: on the build with a phase copy in each ring bank, a
# root-tree net of each main clock drove seven cells and two diodes that the antenna repair
# had put beside the delay chains of the always-open gates.
proc limit_clock_fanout {limit buffer} {
  global eco
  set block [ord::get_db_block]
  set arrivals [register_arrivals]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set port [net_root $net]
    set late [expr {[dict exists $arrivals $port] ? [lindex [dict get $arrivals $port] 2] : 1e9}]
    while {[llength $loads] > $limit} {
      set best {}
      set best_distance 1e18
      for {set i 0} {$i < [llength $loads]} {incr i} {
        set a [lindex $loads $i]
        if {![movable_load $a] || [load_latest $a] + $eco(fanout_split_step_ns) > $late} {
          continue
        }
        lassign [[$a getInst] getLocation] ax ay
        for {set j [expr {$i + 1}]} {$j < [llength $loads]} {incr j} {
          set b [lindex $loads $j]
          if {![movable_load $b] || [load_latest $b] + $eco(fanout_split_step_ns) > $late} {
            continue
          }
          lassign [[$b getInst] getLocation] bx by
          set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $a $b]
          }
        }
      }
      if {$best eq {}} {
        puts "eco: warning: [$net getName] keeps [llength $loads] loads, no pair has room below the latest register"
        break
      }
      set dbu [$block getDbUnitsPerMicron]
      lassign [[[lindex $best 0] getInst] getLocation] ax ay
      lassign [[[lindex $best 1] getInst] getLocation] bx by
      incr count
      insert_buffer -buffer_cell $buffer -buffer_name fanout_split_$count \
        -load_pins [lmap iterm $best {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list [expr {($ax + $bx) / 2.0 / $dbu}] [expr {($ay + $by) / 2.0 / $dbu}]]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
    }
  }
  return $count
}
puts "eco: [limit_clock_fanout $cts(cluster_size) $cts(tree_buffer)] clock fanout buffers added"


# A macro input whose driver sits on the far side of the macro is routed round the macro,
# while every estimate runs straight across it. Such a net gets a strong buffer beside its
# driver for the detour, unless its driver is a strong buffer already (such as the one that
# global route put beside the driver of a net across a macro), and a buffer beside the pin, so
# that the pin's slew stays within the macro's limit however the route goes.
proc buffer_far_macro_inputs {} {
  global eco
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_north [expr {[$inst getOrient] ne "R0"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set driver_box [$driver getBBox]
      set x [$driver_box xCenter]
      set y [$driver_box yCenter]
      set beside [expr {$x > [$box xMin] - $eco(far_margin_um) * $dbu && $x < [$box xMax] + $eco(far_margin_um) * $dbu}]
      if {$pins_north} {
        set far [expr {$y < [$box yMax]}]
      } else {
        set far [expr {$y > [$box yMin]}]
      }
      if {!$beside || !$far} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      incr count
      if {![regexp {_(8|16)$} [[[$driver getInst] getMaster] getName]]} {
        insert_buffer -net [$net getName] -buffer_cell $eco(far_driver_buffer) \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name far_driver_$count
      }
      set pin_box [$iterm getBBox]
      insert_buffer -load_pins [get_pins $name] -buffer_cell $eco(macro_buffer) \
        -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]] \
        -buffer_name far_pin_$count
    }
  }
  return $count
}
puts "eco: [buffer_far_macro_inputs] macro inputs driven from the far side of their macro buffered"

set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports [list $scan(enable) $scan(mode)]]
set_max_transition $place(max_slew_ns) [current_design]
repair_design -slew_margin $eco(slew_margin_pct) -cap_margin $eco(cap_margin_pct)

# Buffer what still misses the slew or capacitance limit on the extracted wires. The repair above times
# the nets that it changes by estimate, and an estimate runs straight over a macro where
# the route goes round it. A gate that drives such a route gets a strong buffer beside it,
# and a macro input a buffer beside the pin, since the macros allow 0.6 ns.
proc buffer_violators {block} {
  global eco
  sta::with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  set driven {}
  set macro_pins {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isPad]} {
      continue
    }
    # A macro's output is a driver like any other: a buffer beside it takes its load. Only a
    # macro input gets a buffer of its own beside the pin.
    if {[$iterm isOutputSignal]} {
      dict set driven [[$iterm getNet] getName] $iterm
    } elseif {[$master isBlock]} {
      lappend macro_pins $iterm
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength [get_cells -quiet slew_buffer_*]]
  dict for {net iterm} $driven {
    set box [$iterm getBBox]
    incr count
    insert_buffer -net $net -buffer_cell $eco(slew_buffer) -buffer_name slew_buffer_$count \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  foreach iterm $macro_pins {
    set box [$iterm getBBox]
    incr count
    insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $eco(macro_buffer) -buffer_name slew_buffer_$count \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  puts "eco: [dict size $driven] drivers and [llength $macro_pins] macro pins buffered for slew and capacitance"
  return [expr {[dict size $driven] + [llength $macro_pins]}]
}
buffer_violators $block

# The clock moves below wait for the repair of slew and capacitance, since a net far over its
# limits gives its paths meaningless slack. They time the chip with the test pins held again.
read_eco_constraints

# Delay the registers that capture a macro's read data, where they arrive less than the
# read lead after the macro's clock pin. A read takes 7 ns of the 8.3 ns cycle at slow, and
# the compare logic of a BIST collar leaves no room for a capture clock that arrives ahead of
# the macro's. Each group of capture registers on one clock net goes behind a buffer with
# delay cells in front, no later than the latest register of its clock, and by no more than
# the setup slack after its registers allows.
proc align_read_captures {arrivals} {
  global eco cts balance_count
  set block [ord::get_db_block]
  set moved 0
  foreach entry [macro_clock_pins] {
    lassign $entry inst pin root
    if {![regexp {^([AB])_CLK$} $pin -> port]} {
      continue
    }
    set outputs [get_pins -quiet $inst/${port}_DOUT*]
    if {[llength $outputs] == 0} {
      continue
    }
    set macro_arrival [clock_arrival [get_pins $inst/$pin]]
    set late [lindex [dict get $arrivals $root] 2]
    set low [expr {min($macro_arrival + $eco(read_lead_ns), $late)}]
    set groups {}
    foreach data [get_fanout -from $outputs -endpoints_only -flat] {
      set capture [sta::sta_to_db_inst [get_cells -of_objects $data]]
      if {$capture eq "NULL" || [$capture findITerm CLK] eq "NULL" || [$capture findITerm Q] eq "NULL"} {
        continue
      }
      set name [$capture getName]
      if {[get_property $data slack_max] > $eco(read_slack_margin_ns)} {
        continue
      }
      set clock [$capture findITerm CLK]
      if {[clock_arrival [get_pins $name/CLK]] >= $low - 0.02} {
        continue
      }
      set room [expr {[get_property [get_pins $name/Q] slack_max] - $eco(setup_margin_ns)}]
      set net [[$clock getNet] getName]
      if {![dict exists $groups $net]} {
        dict set groups $net [list $room {}]
      }
      lassign [dict get $groups $net] group_room group_iterms
      dict set groups $net [list [expr {min($room, $group_room)}] \
        [lsort -unique [concat $group_iterms [list $clock]]]]
    }
    dict for {net group} $groups {
      lassign $group room iterms
      set pins {}
      set start 1e9
      foreach iterm $iterms {
        set clock_pin [get_pins [[$iterm getInst] getName]/CLK]
        lappend pins $clock_pin
        set start [expr {min($start, [clock_arrival $clock_pin])}]
      }
      set latest_start -1e9
      foreach clock_pin $pins {
        set latest_start [expr {max($latest_start, [clock_arrival $clock_pin])}]
      }
      set limit [expr {min($late, $start + $room)}]
      if {$latest_start + $eco(read_buffer_step_ns) > $limit} {
        continue
      }
      incr balance_count
      insert_buffer -load_pins $pins -buffer_cell $cts(skew_buffer) -buffer_name read_align_buffer_$balance_count
      set head [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
      set step $eco(read_delay_step_ns)
      for {set count 0} {$count < $eco(read_delay_max)} {incr count} {
        set early 1e9
        set latest -1e9
        foreach clock_pin $pins {
          set early [expr {min($early, [clock_arrival $clock_pin])}]
          set latest [expr {max($latest, [clock_arrival $clock_pin])}]
        }
        if {$early >= $low - 0.02 || $latest + $step > $limit} {
          break
        }
        incr balance_count
        set input [$head getFirstInput]
        insert_buffer -buffer_cell $cts(skew_delay_cell) \
          -load_pins [get_pins [$head getName]/[[$input getMTerm] getName]] \
          -buffer_name read_align_delay_$balance_count
        set head [[[$input getNet] getFirstOutput] getInst]
        set before $latest
        set latest -1e9
        foreach clock_pin $pins {
          set latest [expr {max($latest, [clock_arrival $clock_pin])}]
        }
        set step [expr {max($latest - $before, $eco(read_delay_step_ns))}]
      }
      set early 1e9
      foreach clock_pin $pins {
        set early [expr {min($early, [clock_arrival $clock_pin])}]
      }
      incr moved [llength $pins]
      puts [format "eco: %d read captures of %s/%s from %.3f to %.3f ns behind %d delay cells (macro %.3f ns, room %.3f ns)" \
        [llength $pins] $inst $pin $start $early $count $macro_arrival $room]
    }
  }
  return $moved
}

# Move a macro's clock later while its writes miss setup and its reads keep their margin
# after the step. Every clock pin of the macro on that clock moves, one buffer on each of
# their nets, no later than the latest register, and only while the inputs keep their hold
# margin after the step at the fast corner.
proc skew_macro_clocks {arrivals} {
  global eco cts
  set block [ord::get_db_block]
  set groups {}
  foreach entry [macro_clock_pins] {
    lassign $entry inst pin root
    dict lappend groups "$inst $root" $pin
  }
  set count 0
  dict for {key pin_names} $groups {
    lassign $key inst root
    set late [lindex [dict get $arrivals $root] 2]
    set ports [lsort -unique [lmap pin $pin_names {string index $pin 0}]]
    set writes {}
    set reads {}
    foreach port $ports {
      foreach data [get_pins -quiet $inst/${port}_*] {
        if {[regexp {CLK$} [get_full_name $data]]} {
          continue
        }
        if {[get_property $data direction] eq "input"} {
          lappend writes $data
        } elseif {[string match *_DOUT* [get_full_name $data]]} {
          lappend reads $data
        }
      }
    }
    if {[llength $writes] == 0 || [llength $reads] == 0} {
      continue
    }
    set first [get_pins $inst/[lindex $pin_names 0]]
    for {set step 0} {$step < $eco(macro_skew_max)} {incr step} {
      set write [tcl::mathfunc::min {*}[lmap data $writes {get_property $data slack_max}]]
      set read [tcl::mathfunc::min {*}[lmap data $reads {get_property $data slack_max}]]
      set hold [tcl::mathfunc::min {*}[lmap data $writes {get_property $data slack_min}]]
      set arrival [clock_arrival $first]
      if {$write >= 0 || $read - $eco(macro_skew_step_ns) < $eco(read_slack_margin_ns) ||
          $read - $write < 2 * $eco(macro_skew_step_ns) ||
          $hold - $eco(macro_skew_hold_step_ns) < $eco(hold_margin_ns) ||
          $arrival + $eco(macro_skew_step_ns) > $late} {
        break
      }
      set nets {}
      foreach pin $pin_names {
        dict lappend nets [[[[$block findInst $inst] findITerm $pin] getNet] getName] [get_pins $inst/$pin]
      }
      dict for {net pins} $nets {
        incr count
        insert_buffer -load_pins $pins -buffer_cell $cts(macro_delay_cell) -buffer_name macro_skew_$count
      }
    }
    if {$step > 0} {
      puts [format "eco: %s (%s) later by %d buffers to %.3f ns, write slack %.3f ns, read slack %.3f ns, hold slack %.3f ns" \
        $inst [join $pin_names " "] $step [clock_arrival $first] \
        [tcl::mathfunc::min {*}[lmap data $writes {get_property $data slack_max}]] \
        [tcl::mathfunc::min {*}[lmap data $reads {get_property $data slack_max}]] \
        [tcl::mathfunc::min {*}[lmap data $writes {get_property $data slack_min}]]]
    }
  }
  return $count
}

# Hold buffers inserted in earlier stages can outlast their need once the trees are balanced
# again, and a delay cell on a net shared with a long path costs that path its whole delay.
# A delay cell on a path that misses setup is swapped for a shorter one while every path
# through it keeps the hold margin.
proc trim_hold_delays {} {
  global eco
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $eco(hold_cells) $master]
    set name [$inst getName]
    if {$index <= 0 || ![string match hold* $name]} {
      continue
    }
    set output [get_pins $name/X]
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    for {set shorter [expr {$index - 1}]} {$shorter >= 0} {incr shorter -1} {
      replace_cell $name [lindex $eco(hold_cells) $shorter]
      if {[get_property $output slack_min] < $eco(trim_hold_margin_ns)} {
        replace_cell $name [lindex $eco(hold_cells) [expr {$shorter + 1}]]
        break
      }
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr swapped
      puts [format "eco: %s from %s to %s, setup slack %.3f ns" $name $master [[$inst getMaster] getName] \
        [get_property $output slack_max]]
    }
  }
  return $swapped
}

# Shorten hold cells first, then move the macro clocks for their writes, then set the read
# captures against the pins where they end. The second round only repairs, since the hold
# cells that it shortened would be routed with no round after it.
if {$round == 1} {
  puts "eco: [trim_hold_delays] hold delay cells shortened on paths that miss setup"
  time_nets_again
}

set clock_before [register_arrivals]
puts "eco: [skew_macro_clocks $clock_before] buffers move macro clock pins later for their writes"
puts "eco: [align_read_captures [register_arrivals]] read capture registers delayed"
report_clock_arrivals eco_skewed
set clock_after [register_arrivals]
foreach port $cts(balanced_clocks) {
  set before [lindex [dict get $clock_before $port] 2]
  set after [lindex [dict get $clock_after $port] 2]
  if {$after > $before + 0.005} {
    puts [format "eco: warning: latest register of %s moved from %.3f to %.3f ns" $port $before $after]
  }
}

# The second round sizes cells only, and times the sized nets again on their extracted wires
# after each pass, until a pass changes nothing
proc size_for_setup {} {
  global eco
  for {set pass 1} {$pass <= $eco(size_passes)} {incr pass} {
    set before [expr {1e9 * [sta::worst_slack_scene slow max]}]
    repair_timing -setup -setup_margin $eco(setup_margin_ns) -skip_last_gasp -max_passes $eco(repair_passes) \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    time_nets_again
    set after [expr {1e9 * [sta::worst_slack_scene slow max]}]
    puts [format "eco: sizing pass %d: setup WNS %.3f to %.3f ns on the extracted wires" $pass $before $after]
    if {$after >= $eco(setup_margin_ns) || abs($after - $before) < 0.001} {
      break
    }
  }
}
if {$round == 1} {
  repair_timing -setup -setup_margin $eco(setup_margin_ns) -skip_last_gasp -max_passes $eco(repair_passes)
} else {
  size_for_setup
}
repair_timing -hold -hold_margin $eco(hold_margin_ns) -max_buffer_percent $cts(hold_buffer_percent)
if {$round == 2} {
  time_nets_again
  size_for_setup
}
if {$round == 1} {
  puts "eco: [trim_hold_delays] hold delay cells shortened after the hold repair"
  time_nets_again
  repair_timing -setup -setup_margin $eco(setup_margin_ns) -skip_last_gasp -max_passes $eco(repair_passes)
  repair_timing -hold -hold_margin $eco(hold_margin_ns) -max_buffer_percent $cts(hold_buffer_percent)
}

# Buffer again what the timing repair left over the limits, since it resizes by estimate
buffer_violators $block
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Stop on a net with two output pins on it: a buffer inserted at a driving pin as if it were
# a load shorts the net (run 24 had one at a pairing memory's read-data output). The pads'
# bond pins are bidirectional and are not counted.
proc check_single_drivers {block} {
  set shorted {}
  foreach net [$block getNets] {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        incr drivers
      }
    }
    if {$drivers > 1} {
      lappend shorted [$net getName]
    }
  }
  if {[llength $shorted] > 0} {
    error "eco: [llength $shorted] nets with more than one driver: [lrange $shorted 0 9]"
  }
  puts "eco: every net has at most one driver"
}
check_single_drivers $block

# Legalize the new, moved and resized cells only
proc legalize_changed_cells {} {
  global cells
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists cells($name)] && $cells($name) eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

# A buffer that the repairs put at a macro pin, or between a macro output and its gates,
# leaves the pin's diode on the old net: the pins of the changed nets get diodes of their own,
# and the old nets lose those they no longer need. The drivers are then repaired for the
# loads that the diodes put on their nets, in every mode as above, with the changed nets
# timed by estimate and the others on their extracted wires.
lassign [protect_macro_pins $global_route(diode) eco${round}_macro_diode $global_route(macro_diode_offset_um) 0] \
  added moved removed changed
puts "eco: $added diodes added and $removed removed at macro pins whose nets the repairs changed"
lassign [repair_protected_nets $global_route(diode) eco${round}_macro_diode $global_route(macro_diode_offset_um) {
    legalize_changed_cells
  } {
    time_nets_again
  } {
    unset_case_analysis [get_ports [list $scan(enable) $scan(mode)]]
    set_max_transition $place(max_slew_ns) [current_design]
    repair_design -slew_margin $eco(slew_margin_pct) -cap_margin $eco(cap_margin_pct)
    read_eco_constraints
  } $global_route(protect_rounds)] rounds added removed
puts "eco: repair after the diodes: $rounds rounds, $added diodes added and $removed removed"
check_single_drivers $block

# Strip the wires of every net whose pins changed or whose cells moved, and route them again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins($name)] || $pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {![info exists cells($cell)] || $cells($cell) ne "[[$inst getMaster] getName] [$inst getLocation]"} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets lose their wires"

# The incremental router can stop on a net whose pins lie on both sides of a macro
# (GRT-0183, heap underflow in 3D maze routing), since it searches only near the net.
# The whole chip is then routed globally again, and the detailed router keeps the wires
# that are still there.
if {[catch {global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt} message]} {
  puts "eco: incremental global route stopped: $message"
  puts "handled: GRT-0183"
  global_route -congestion_iterations 50 -congestion_report_file $reports/${output}_congestion.rpt
}
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}

detailed_route -output_drc $reports/${output}_drc.rpt \
  -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1

# Repair the antennas that the new routes left
set violations [check_antennas -report_file $reports/${output}_antennas.rpt]
for {set round 1} {$violations > 0 && $round <= $detail_route(antenna_rounds)} {incr round} {
  repair_antennas $global_route(diode) -iterations 1 -ratio_margin $global_route(antenna_margin_pct)
  global_connect
  detailed_route -output_drc $reports/${output}_drc.rpt \
    -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1
  set violations [check_antennas -report_file $reports/${output}_antennas.rpt]
  puts "eco: antenna round $round leaves $violations nets"
}
set markers 0
if {[file exists $reports/${output}_drc.rpt]} {
  set file [open $reports/${output}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: $markers router violations, $violations nets with antenna violations"

# Refuse a database with a net that has pins but no wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
write_db $build/$output.odb

# Time the repaired routes
extract_routes $build/$output.spef
read_routes $build/$output.spef
report_clock_arrivals eco
report_clock_slews eco $eco(clock_slew_ns)
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
puts [format "eco: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene slow max]}] $tns \
  [expr {1e9 * [sta::worst_slack_scene slow min]}] [expr {1e9 * [sta::worst_slack_scene fast min]}]]
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
