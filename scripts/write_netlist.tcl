# Netlist of a layout database

set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)
puts "write_netlist: reading $database"
read_db $database

# Leave out cells that carry no logic, so that simulation needs no model for them
set skipped {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[string match -nocase *fill* $name] || [string match -nocase *decap* $name] || [string match -nocase *antenna* $name] || [string match -nocase bondpad* $name]} {
      lappend skipped $name
    }
  }
}
write_verilog -remove_cells $skipped $netlist
puts "write_netlist: wrote $netlist"
