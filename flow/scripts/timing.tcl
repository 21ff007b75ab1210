# Timing setup shared by the OpenROAD stages

proc read_libraries {} {
  global kit
  define_corners {*}$kit(corners)
  foreach corner $kit(corners) {
    foreach lib $kit(lib,$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global kit place
  if {![info exists ::env(SDC_FILE)] || ![file exists $::env(SDC_FILE)]} {
    error "no SDC file: set SDC_FILE"
  }
  puts "timing: constraints from $::env(SDC_FILE)"
  read_sdc $::env(SDC_FILE)

  # Apply on-chip variation on cells and nets, early and late
  set early [expr {1.0 - $place(derate)}]
  set late [expr {1.0 + $place(derate)}]
  set_timing_derate -early -cell_delay $early
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -cell_delay $late
  set_timing_derate -late -net_delay $late

  # Estimate wires with the platform's layer values
  source $kit(platform)/setRC.tcl
}
