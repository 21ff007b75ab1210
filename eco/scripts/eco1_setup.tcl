# Channel-mask ECO: what its stages share
#
# Settings, the release 1.1 start and the build folders, and the Liberty views that sign-off
# reads: the platform's standard cells and 512x64 SRAM, the kit's pads and two-port SRAMs.

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
source flow/scripts/clocks.tcl
set eco_dir $::env(ECO_DIR)
set start $::env(ECO_START)
set reports $eco_dir/reports
file mkdir $reports
set_thread_count $design(threads)

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner $kit(corners) {
  set libs {}
  foreach lib $kit(lib,$corner) {
    set name [file tail $lib]
    if {[string match sg13g2_stdcell_* $name] || [string match RM_IHPSG13_1P_512x64_* $name]} {
      set lib $platform_lib/$name
    }
    if {![file exists $lib]} {
      error "eco1: no Liberty view $lib"
    }
    lappend libs $lib
  }
  set kit(lib,$corner) $libs
}

# Read the views and constraints on the loaded database, with the clock trees built
proc eco1_timing {} {
  global synth
  read_libraries
  set ::clock_tree_built 1
  read_constraints
  foreach cell $synth(dont_use) {
    set_dont_use [get_lib_cells */$cell]
  }
}
