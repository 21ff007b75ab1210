# Global route

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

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

# No repair on the global routes: the resizer routes each changed net again incrementally,
# and the incremental router stopped inside repair_design on a pairing memory's BIST address
# net with GRT-0183 (heap underflow in 3D maze routing). The ECO stage repairs on the
# extracted wires instead.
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
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $reports/grt_hold_fast.rpt
report_checks -path_delay max -scenes slow -format slack_only
report_design_area
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
puts [format "grt: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene slow max]}] $tns \
  [expr {1e9 * [sta::worst_slack_scene slow min]}] [expr {1e9 * [sta::worst_slack_scene fast min]}]]

write_db $build/grt.odb
