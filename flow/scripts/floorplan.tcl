# Floorplan

source flow/scripts/settings.tcl
source flow/scripts/timing.tcl
source flow/scripts/netlist.tcl
set build $design(build)
set_thread_count $design(threads)

# Read the kit and the netlist
read_lef $kit(tech_lef)
foreach lef $kit(lefs) {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design(top)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip the buffers that ABC left, so that repair_design buffers from placement
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
puts "floorplan: removed [expr {$buffers_before - $buffers_after}] buffers, $buffers_after kept"

# Remove tie cells that drive nothing, such as the netlist's stand-ins for the scan chain ends
set unloaded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend unloaded $inst
    }
  }
}
foreach inst $unloaded {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "floorplan: removed [llength $unloaded] tie cells without loads"

# Add up cells and macros, counting each flop as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set name [$master getName]
    set twin [[ord::get_db] findMaster "sg13g2_s[string range $name 7 end]"]
    if {[string match sg13g2_df* $name] && $twin ne "NULL" && ![scan_excluded $inst]} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# Take the core and die outline of the RTL freeze, sized there at the planned utilization
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit(site)] ne "NULL"} {
    set site [$lib findSite $kit(site)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $floorplan(core_um) core_width core_height
set die $floorplan(die_um)
set margin [expr {$floorplan(ring_space_um) + $floorplan(pad_height_um) + $floorplan(seal_um)}]
set core_x [expr {ceil($margin / $route(track_pitch_x)) * $route(track_pitch_x)}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
if {$core_x + $core_width + $margin > $die || $core_y + $core_height + $margin > $die} {
  error "core of $core_width x $core_height um and its pad ring do not fit a die of $die um"
}
puts [format "floorplan: die %.0f um, core %.2f x %.2f um at (%.2f, %.2f), starting utilization %.1f %%" \
  $die $core_width $core_height $core_x $core_y \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Align routing tracks with the cells' pins on the signal layers
# The kit's own track file misses the cell grid, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $route(track_pitch_x) -y_offset 0 -y_pitch $route(track_pitch_y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
proc find_pad {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        return [$iterm getInst]
      }
    }
    error "port $name reaches no pad"
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "*pad_$name" [$inst getName]] && [[$inst getMaster] isPad]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "supply pad $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

make_io_sites -horizontal_site $kit(io_site) -vertical_site $kit(io_site) \
  -corner_site $kit(corner_site) -offset $floorplan(seal_um)
foreach side {north east south west} {
  set names {}
  foreach pad $floorplan(pads,$side) {
    lappend names [[find_pad $pad] getName]
  }
  puts "floorplan: [llength $names] pads on the $side side"
  place_pads -row IO_[string toupper $side] $names
}

# Corners: move the netlist's corner cells onto the corner sites
place_corners $floorplan(corner)
foreach {suffix side} {nw NORTH_WEST ne NORTH_EAST sw SOUTH_WEST se SOUTH_EAST} {
  set site_inst [$block findInst IO_CORNER_${side}_INST]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(corner) && [string match "*corner_$suffix" [$inst getName]]} {
      $inst setOrient [$site_inst getOrient]
      $inst setLocation {*}[$site_inst getLocation]
      $inst setPlacementStatus FIRM
      odb::dbInst_destroy $site_inst
      break
    }
  }
}

# Fill the gaps and join the pad rails to the supply nets
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$floorplan(io_fillers)
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Add bond pads
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $floorplan(bond_pad) -offset $floorplan(bond_offset) $pads
remove_io_rows

# Macros: find the blocks and map each to its unit by hierarchical name
proc unit_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "unit $unit holds [llength $found] macros"
  }
  return [lindex $found 0]
}

# Rows of macros from south to north, with the free height shared out between the bands
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
foreach {unit spot orient} $floorplan(macros) {
  set master [[unit_macro $unit] getMaster]
  set width($unit) [expr {double([$master getWidth]) / $dbu}]
  set height($unit) [expr {double([$master getHeight]) / $dbu}]
}
set free [expr {$core_y1 - $core_y0 - $height(u_pair0) - $height(u_ring0) - $height(u_ring1) - $height(u_derand)}]
lassign $floorplan(bands) south pairing channel record
set row_y(bottom) [expr {$core_y0 + $south * $free}]
set row_y(lower) [expr {$row_y(bottom) + $height(u_pair0) + $pairing * $free}]
set row_y(upper) [expr {$row_y(lower) + $height(u_ring0) + $channel * $free}]
set row_y(top) [expr {$core_y1 - $height(u_derand)}]

# Place each macro on the site and row grid, flush with the core edge where planned
foreach {unit spot orient} $floorplan(macros) {
  lassign [split $spot _] row column
  switch $column {
    west { set x $core_x0 }
    east { set x [expr {$core_x1 - $width($unit)}] }
    centre { set x [expr {($core_x0 + $core_x1 - $width($unit)) / 2.0}] }
  }
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($row_y($row) - $core_y0) / $row_height) * $row_height}]
  set inst [unit_macro $unit]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s, %s" $unit $x $y $orient [$inst getName]]
}

# Halo around each macro, and a band of reduced density in front of its pin edge
foreach {unit spot orient} $floorplan(macros) {
  set inst [unit_macro $unit]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set halo $floorplan(halo_um)
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
  if {$orient eq "R0"} {
    set band_y0 [expr {$y0 - $halo - $floorplan(pin_band_um)}]
    set band_y1 [expr {$y0 - $halo}]
  } else {
    set band_y0 [expr {$y1 + $halo}]
    set band_y1 [expr {$y1 + $halo + $floorplan(pin_band_um)}]
  }
  create_blockage -region [list $x0 $band_y0 $x1 $band_y1] -max_density $floorplan(pin_band_density)
}

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $floorplan(halo_um) -halo_width_y $floorplan(halo_um)

# Report and save
report_design_area
write_db $build/floorplan.odb
