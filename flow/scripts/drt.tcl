# Detailed route

source flow/scripts/settings.tcl
source flow/scripts/netlist.tcl
source flow/scripts/timing.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/grt.odb
set reports $build/reports

# Route on the global routes. The router reports its violation count after each iteration,
# which shows whether it converges.
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $global_route(clock_layers) -]
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1

# Repair the antennas that the detailed routes left, and route again, up to three rounds.
# Each round reroutes only the changed nets.
set violations [check_antennas -report_file $reports/route_antennas.rpt]
for {set round 1} {$violations > 0 && $round <= $detail_route(antenna_rounds)} {incr round} {
  repair_antennas $global_route(diode) -iterations 1 -ratio_margin $global_route(antenna_margin_pct)
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter $detail_route(end_iteration) -drc_report_iter_step 5 -verbose 1
  set violations [check_antennas -report_file $reports/route_antennas.rpt]
  puts "route: antenna round $round leaves $violations nets"
}

# Count the router's markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route: $markers router violations, $violations nets with antenna violations"

write_db $build/route.odb

# Extract the routes for the ECO, after the database is written
extract_routes $build/route.spef
