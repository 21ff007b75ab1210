# Timing model of the final chip at one corner

source flow/scripts/views_corners.tcl
set build $design(build)
set out $::env(VIEWS_DIR)
set corner [views_corner]
set_thread_count $design(threads)

read_db $build/final.odb
views_read_libraries $corner
puts "views: $corner corner, [llength $views(lib,$corner)] libraries"

# Read the functional constraints with the built tree and the corner's wires
set ::clock_tree_built 1
read_sdc $views(model_sdc)
read_spef $build/$views(spef,$corner)
write_sdc -no_timestamp $out/logs/model_$corner.sdc

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $out/$design(top)_$corner.lib
puts "views: wrote $out/$design(top)_$corner.lib"
