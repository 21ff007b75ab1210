# Antenna ECO on the routed chip: each macro input listed in pin_eco(pins) gets a buffer
# beside its pin, so that the pin's net runs from that buffer alone and its diode is joined on
# the lower metal. The strict antenna check sees the metal and gates inside the macros, which
# the router's own antenna check does not, so its findings are listed here by pin. The listed
# pin's old net keeps its driver's route, and its new load, the buffer's input, is a gate that
# check_antennas sees. The stage changes no other net and no other cell.

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
source flow/scripts/diodes.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/eco.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports
set dbu [$block getDbUnitsPerMicron]

foreach cell $synth(dont_use) {
  set_dont_use [get_lib_cells */$cell]
}
estimate_parasitics -placement
read_routes $build/eco.spef
puts [format "pin_eco: before: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene slow max]}] [expr {1e9 * [sta::worst_slack_scene fast min]}]]

# Each cell's master and place and each net's pins, to find what the ECO changes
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

set_routing_layers -signal [join $route(signal_layers) -] -clock [join $global_route(clock_layers) -]
foreach {layer adjustment} $global_route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set count 0
foreach name $pin_eco(pins) {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
    error "pin_eco: $name is not a macro input of this chip"
  }
  set box [$iterm getBBox]
  incr count
  insert_buffer -load_pins [get_pins $name] -buffer_cell $eco(macro_buffer) -buffer_name pin_eco_buffer_$count \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  puts "pin_eco: $name behind pin_eco_buffer_$count"
}

# The pin's new net gets a diode, and the old net loses the one that no longer protects a pin
lassign [protect_macro_pins $global_route(diode) pin_eco_macro_diode $global_route(macro_diode_offset_um) 0] \
  added moved removed changed
puts "pin_eco: $added diodes added and $removed removed"

# Legalize the new cells only, then strip the wires of every net whose pins changed or whose
# cells moved, and route them again
set kept {}
foreach inst [$block getInsts] {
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
puts "pin_eco: $touched nets lose their wires"
if {[catch {global_route -end_incremental -congestion_report_file $reports/pin_eco_congestion.rpt} message]} {
  puts "pin_eco: incremental global route stopped: $message"
  puts "handled: GRT-0183"
  global_route -congestion_iterations 50 -congestion_report_file $reports/pin_eco_congestion.rpt
}
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}

detailed_route -output_drc $reports/pin_eco_drc.rpt \
  -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1
set violations [check_antennas -report_file $reports/pin_eco_antennas.rpt]
for {set round 1} {$violations > 0 && $round <= $detail_route(antenna_rounds)} {incr round} {
  repair_antennas $global_route(diode) -iterations 1 -ratio_margin $global_route(antenna_margin_pct)
  global_connect
  detailed_route -output_drc $reports/pin_eco_drc.rpt \
    -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1
  set violations [check_antennas -report_file $reports/pin_eco_antennas.rpt]
  puts "pin_eco: antenna round $round leaves $violations nets"
}
set markers 0
if {[file exists $reports/pin_eco_drc.rpt]} {
  set file [open $reports/pin_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "pin_eco: $markers router violations, $violations nets with antenna violations"
if {$markers > 0 || $violations > 0} {
  error "pin_eco: the routes of the ECO leave $markers router violations and $violations antenna violations"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
write_db $build/pin_eco.odb

# Time the routes of the ECO
extract_routes $build/pin_eco.spef
read_routes $build/pin_eco.spef
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
puts [format "pin_eco: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene slow max]}] $tns \
  [expr {1e9 * [sta::worst_slack_scene slow min]}] [expr {1e9 * [sta::worst_slack_scene fast min]}]]
puts "pin_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
