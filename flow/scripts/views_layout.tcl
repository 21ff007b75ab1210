# Abstract and netlists of the final chip

source flow/scripts/views_corners.tcl
set build $design(build)
set out $::env(VIEWS_DIR)
set_thread_count $design(threads)

read_db $build/final.odb
set block [ord::get_db_block]
puts "views: read $build/final.odb"

# Write the abstract: outline, bond-pad pins and obstructions
write_abstract_lef $out/$design(top).lef
puts "views: wrote $out/$design(top).lef"

# Write the logical netlist without fill, and the physical one with every instance and supply pin
write_verilog -remove_cells $finish(fill_cells) $out/$design(top).v
write_verilog -include_pwr_gnd $out/$design(top)_pg.v
puts "views: wrote $out/$design(top).v and $out/$design(top)_pg.v"

# Record what the read-back must find
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $finish(fill_cells)} {
    incr fill
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName] [$bterm getIoType] [$bterm getSigType]
}
set die [$block getDieArea]
set file [open $out/logs/layout_expected.tcl w]
puts $file [list set expected(instances) [expr {[llength [$block getInsts]] - $fill}]]
puts $file [list set expected(pg_instances) [llength [$block getInsts]]]
puts $file [list set expected(ports) $ports]
puts $file [list set expected(die) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
close $file
puts "views: [llength [$block getInsts]] instances, $fill of them fill, [llength [$block getBTerms]] ports"
