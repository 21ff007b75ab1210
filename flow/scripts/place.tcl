# Placement

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/pdn.odb
read_libraries
read_constraints
set block [ord::get_db_block]

# Keep repairs off pads, clock gates and the cells that the kit reserves
foreach cell $synth(dont_use) {
  set_dont_use [get_lib_cells */$cell]
}

# Global placement
set arguments [list -density $place(density) -pad_left 1 -pad_right 1]
if {$place(timing_driven)} {
  lappend arguments -timing_driven
}
global_placement {*}$arguments

# Stitch the scan chains along the placed flops
source flow/scripts/stitch.tcl

# Read the constraints again, so that the case analysis reaches the stitched scan pins
read_constraints

# Repair slew, capacitance and fanout, and spread the tie cells.
# Ports are not buffered: each one meets its pad directly.
estimate_parasitics -placement
repair_nets
repair_tie_fanout [lindex $synth(tie_hi) 0]/[lindex $synth(tie_hi) 1]
repair_tie_fanout [lindex $synth(tie_lo) 0]/[lindex $synth(tie_lo) 1]

# Repair setup on the worst paths
if {$place(repair_setup)} {
  repair_timing -setup -skip_last_gasp -max_passes $place(repair_passes)
}

# Legalize. Mirroring waits for the next stage, which reads this database from disk.
detailed_placement
check_placement -verbose

# Connect the new cells to the supplies
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}

write_db $build/place.odb
write_def $build/place.def
