# Global route

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
source flow/scripts/clocks.tcl
source flow/scripts/diodes.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

proc report_stage_slack {label} {
  set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
  puts [format "%s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at fast; %d slew, %d capacitance violations" \
    $label [expr {1e9 * [sta::worst_slack_scene slow max]}] $tns [expr {1e9 * [sta::worst_slack_scene fast min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

foreach cell $synth(dont_use) {
  set_dont_use [get_lib_cells */$cell]
}

# Drive the nets that cross a macro from strong buffers beside their drivers. The placement
# estimate draws them straight over the macro, where the routes go round its end: on run 52
# such nets of ring banks 1 and 2 were routed up to four times their pin box, and their size-1
# drivers saw 0.24 pF. The buffers are legalized before the mirroring.
puts "grt: [buffer_macro_crossings $global_route(crossing_buffer) $global_route(crossing_margin_um) \
  $global_route(crossing_max_pins)] nets across macros buffered at their drivers"
lassign [protect_macro_pins $global_route(diode) grt_macro_diode $global_route(macro_diode_offset_um) 1] added moved
puts "grt: $added diodes at macro inputs and at the gates that macro outputs drive, $moved tie cells moved beside macro inputs"
detailed_placement
check_placement -verbose
global_connect

# Mirror cells to shorten their wires. This runs on a database just read from disk: after
# the resizer in the same session, ties between the two orientations fell differently
# from one build to the next.
optimize_mirroring
check_placement -verbose

# Route signals on Metal2 to Metal5, and keep capacity free on the crowded lower layers
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $global_route(clock_layers) -]
foreach {layer adjustment} $global_route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route without congestion; an overflow stops the stage with the congestion report
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/grt_congestion.rpt

# Repair on the global routes. Each round writes the routes' parasitics, times every net that
# the repair changes by its placement estimate until it is routed again, and routes the changed
# nets incrementally, so that the next round mends what those routes show. On run 59 the
# first round's hold buffers took setup from -0.31 to -1.66 ns once routed, and four more
# rounds brought it to -0.14 ns; with hold left to a last round (run 60) setup ended at
# -1.98 ns, since no round followed to mend it.
set cells_before [llength [$block getInsts]]
for {set round 1} {$round <= $global_route(repair_rounds)} {incr round} {
  estimate_parasitics -global_routing -spef_file $build/grt_routes.spef
  estimate_parasitics -placement
  read_routes $build/grt_routes.spef
  report_stage_slack "grt: round $round before repair"
  if {[sta::worst_slack_scene slow max] >= 0 && [sta::worst_slack_scene fast min] >= 0} {
    break
  }

  global_route -start_incremental
  set_max_transition $place(max_slew_ns) [current_design]
  repair_design -slew_margin $place(slew_margin_pct) -cap_margin $place(cap_margin_pct)
  repair_timing -setup -setup_margin $global_route(setup_margin_ns) -skip_last_gasp -skip_buffer_removal \
    -max_passes $global_route(repair_passes) -max_utilization $global_route(max_utilization_pct)
  repair_timing -hold -hold_margin $cts(hold_margin_ns) -max_buffer_percent $cts(hold_buffer_percent) \
    -max_utilization $global_route(max_utilization_pct)
  detailed_placement
  check_placement -verbose

  # The incremental router can stop on a net whose pins lie on both sides of a macro
  # (GRT-0183, heap underflow in 3D maze routing), since it searches only near the net.
  # The whole chip is then routed globally again.
  if {[catch {global_route -end_incremental -congestion_report_file $reports/grt_incremental.rpt} message]} {
    if {![string match *GRT-0183* $message]} {
      error $message
    }
    puts "grt: incremental global route stopped: $message"
    puts "handled: GRT-0183"
    global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt
  }
  puts "grt: round $round, repair has added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
file delete {*}[glob -nocomplain $build/grt_routes_*.spef]

# The repairs may have put a buffer between a macro pin and its diode: such pins get a diode
# of their new net, and the old net loses the one that it no longer needs. The drivers are
# then repaired for the loads that the diodes put on their nets, on the global routes, and
# the changed nets are routed again after each round.
proc end_incremental_route {} {
  global reports
  if {[catch {global_route -end_incremental -congestion_report_file $reports/grt_incremental.rpt} message]} {
    if {![string match *GRT-0183* $message]} {
      error $message
    }
    puts "grt: incremental global route stopped: $message"
    puts "handled: GRT-0183"
    global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt
  }
}
global_route -start_incremental
lassign [protect_macro_pins $global_route(diode) grt_repair_diode $global_route(macro_diode_offset_um) 0] \
  added moved removed changed
puts "grt: $added diodes added and $removed removed at macro pins whose nets the repairs changed"
lassign [repair_protected_nets $global_route(diode) grt_repair_diode $global_route(macro_diode_offset_um) {
    detailed_placement
    check_placement -verbose
    end_incremental_route
  } {
    estimate_parasitics -global_routing -spef_file $build/grt_routes.spef
    estimate_parasitics -placement
    read_routes $build/grt_routes.spef
    file delete {*}[glob -nocomplain $build/grt_routes_*.spef]
  } {
    global_route -start_incremental
    set_max_transition $place(max_slew_ns) [current_design]
    repair_design -slew_margin $place(slew_margin_pct) -cap_margin $place(cap_margin_pct)
  } $global_route(protect_rounds)] rounds added removed
puts "grt: repair after the diodes: $rounds rounds, $added diodes added and $removed removed"
report_stage_slack "grt: after the repair of protected nets"

# Repair antennas with diodes, which reroutes the nets that it changes
set cells_before [llength [$block getInsts]]
repair_antennas $global_route(diode) -iterations $global_route(antenna_iterations) \
  -ratio_margin $global_route(antenna_margin_pct)
puts "grt: antenna repair added [expr {[llength [$block getInsts]] - $cells_before}] diodes"
check_placement -verbose
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_clock_arrivals grt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $reports/grt_hold_fast.rpt
report_checks -path_delay max -scenes slow -format slack_only
report_design_area
if {[sta::worst_slack_scene slow max] < -0.25e-9} {
  puts "grt: setup misses the target of -0.25 ns on the global routes after the repair"
}
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
puts [format "grt: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene slow max]}] $tns \
  [expr {1e9 * [sta::worst_slack_scene slow min]}] [expr {1e9 * [sta::worst_slack_scene fast min]}]]

write_db $build/grt.odb
