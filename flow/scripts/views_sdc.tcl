# Constraints of one mode as the final chip is timed

source flow/scripts/views_corners.tcl
set build $design(build)
set out $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
if {$mode ni $views(modes)} {
  error "unknown mode $mode, expected one of $views(modes)"
}
set_thread_count $design(threads)

# Read the mode's constraints on the built tree. The queries in them need a linked
# netlist with Liberty, and the slow corner serves every mode.
read_db $build/final.odb
views_read_libraries slow
set ::clock_tree_built 1
read_sdc constraints/ctc_$mode.sdc

write_sdc -no_timestamp $out/$design(top)_$mode.sdc
puts "views: wrote $out/$design(top)_$mode.sdc"
