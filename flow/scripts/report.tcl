# Timing report of the placed chip

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
set build $design(build)
set_thread_count $design(threads)

# Read the placed chip in a fresh session, so that the case analysis reaches the stitched scan pins
read_db $build/place.odb
read_libraries
read_constraints
estimate_parasitics -placement

# Check the constraints. The missing-input-delay class is left out because
# rst_n is asynchronous and bounded by set_max_delay alone; a port without a
# delay on a timed path still shows as an unconstrained endpoint.
set reports $build/reports
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/place_check_setup.rpt

# Report setup at the slow corner and hold at both corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $reports/place_hold.rpt
report_checks -path_delay max -scenes slow -format slack_only
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_wns
report_tns
report_design_area

# Summarize
proc slack_ns {corner min_max} {
  return [expr {1e9 * [sta::worst_slack_scene $corner $min_max]}]
}
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
puts [format "place: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
  [slack_ns slow max] $tns [slack_ns slow min] [slack_ns fast min]]
