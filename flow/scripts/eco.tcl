# Timing ECO on the routed chip

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
source flow/scripts/clocks.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/route.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

foreach cell $synth(dont_use) {
  set_dont_use [get_lib_cells */$cell]
}

# Time the routed wires as sign-off extracts them
read_routes $build/route.spef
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
set arrivals [register_arrivals]
foreach port $cts(balanced_clocks) {
  set late [lindex [dict get $arrivals $port] 2]
  balance_tree [pad_core_net $port] [expr {$late - $eco(skew_window_ns)}] $late \
    $cts(skew_buffer) $cts(skew_delay_cell)
}
set macro_delays 0
foreach entry [macro_clock_pins] {
  lassign $entry inst pin root
  set low [expr {[lindex [dict get $arrivals $root] 2] - $eco(skew_window_ns)}]
  for {set count 0} {$count < $cts(macro_delay_max) && [clock_arrival [get_pins $inst/$pin]] < $low} {incr count} {
    incr macro_delays
    insert_buffer -load_pins [get_pins $inst/$pin] -buffer_cell $cts(macro_delay_cell) \
      -buffer_name macro_delay_$macro_delays
  }
}
puts "eco: balancing added $balance_count cells on register branches and $macro_delays before macro pins"
report_clock_arrivals eco_balanced

set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports [list $scan(enable) $scan(mode)]]
set_max_transition $place(max_slew_ns) [current_design]
repair_design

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
    if {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      dict set driven [[$iterm getNet] getName] $iterm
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

read_constraints
repair_timing -setup -setup_margin $eco(setup_margin_ns) -skip_last_gasp -max_passes $eco(repair_passes)
repair_timing -hold -hold_margin $eco(hold_margin_ns) -max_buffer_percent $cts(hold_buffer_percent)

# Buffer again what the timing repair left over the limits, since it resizes by estimate
buffer_violators $block
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize the new and resized cells only, then strip the wires of every net whose pins
# changed or moved, and route them again
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cells($name)] && [lindex $cells($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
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
if {[catch {global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt} message]} {
  puts "eco: incremental global route stopped: $message"
  puts "handled: GRT-0183"
  global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt
}
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}

detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1

# Repair the antennas that the new routes left
set violations [check_antennas -report_file $reports/eco_antennas.rpt]
for {set round 1} {$violations > 0 && $round <= $detail_route(antenna_rounds)} {incr round} {
  repair_antennas $global_route(diode) -iterations 1 -ratio_margin $global_route(antenna_margin_pct)
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1
  set violations [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "eco: antenna round $round leaves $violations nets"
}
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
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
write_db $build/eco.odb

# Time the repaired routes
extract_routes $build/eco.spef
read_routes $build/eco.spef
report_clock_arrivals eco
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
puts [format "eco: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene slow max]}] $tns \
  [expr {1e9 * [sta::worst_slack_scene slow min]}] [expr {1e9 * [sta::worst_slack_scene fast min]}]]
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
