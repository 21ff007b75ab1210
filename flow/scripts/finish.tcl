# Fill and final views

source flow/scripts/settings.tcl
source flow/scripts/netlist.tcl
set build $design(build)
set_thread_count $design(threads)

read_db $build/pin_eco.odb
set block [ord::get_db_block]

# Fill the gaps in the rows. Decap cells are left out, since they break Metal1 spacing.
filler_placement $finish(fill_cells)
check_placement -verbose

# Connect the fill to the supplies
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}

# Write the final database, the DEF for streaming and the netlist without fill
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $finish(fill_cells)} {
    lappend fill $inst
  }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $finish(fill_cells) $build/final.v
puts "final: [llength $fill] fill cells, [llength [$block getInsts]] instances in all"
