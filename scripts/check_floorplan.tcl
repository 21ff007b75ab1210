# Floorplan and scan check of the placed chip

source flow/scripts/settings.tcl
source flow/scripts/netlist.tcl
set database $design(build)/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take this check's open items from the pending list (rows floorplan:ITEM)
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
if {[catch {open $pending_file} handle]} {
  puts "check_floorplan: FAIL cannot read $pending_file"
  exit 1
}
array set pending {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^floorplan:(\S+)\s+(.*)$} $line -> key reason]} {
    set pending($key) $reason
  }
}
close $handle

set passed 0
set failed 0
set open_items 0
proc result {ok item detail} {
  global passed failed open_items pending
  set key [string map {" " _} $item]
  if {$ok && [info exists pending($key)]} {
    incr failed
    puts "check_floorplan: FAIL  $item ($detail): nothing fails under the pending row floorplan:$key"
    unset pending($key)
  } elseif {$ok} {
    incr passed
    puts "check_floorplan: pass  $item ($detail)"
  } elseif {[info exists pending($key)]} {
    incr open_items
    puts "check_floorplan: OPEN  $item ($detail) \[pending: $pending($key)\]"
    unset pending($key)
  } else {
    incr failed
    puts "check_floorplan: FAIL  $item ($detail)"
  }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
result [expr {[$die dx] == [$die dy]}] "die square" \
  [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
result [expr {abs([um [$die dx]] - $floorplan(die_um)) < 0.01}] "die of the freeze" \
  [format "%.2f um, fixed at %.0f um" [um [$die dx]] $floorplan(die_um)]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set row_height 3.78
result [expr {abs($core_width - $core_height) <= $row_height}] "core square within a row" \
  [format "%.2f x %.2f um" $core_width $core_height]
result [expr {$core_width >= $floorplan(min_core_um)}] "core width" \
  [format "%.2f um, at least %.0f um" $core_width $floorplan(min_core_um)]

# Utilization of cells and macros over the core, fill and decap left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - $floorplan(utilization)) <= $floorplan(utilization_tolerance)}] "utilization" \
  [format "%.1f %%, planned %.0f %% within %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $floorplan(utilization)}] [expr {100 * $floorplan(utilization_tolerance)}]]

# Pads: each on its planned side, in the pad row of that side
proc pad_instance {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
    return ""
  }
  foreach inst [$block getInsts] {
    if {[string match "*pad_$name" [$inst getName]] && [[$inst getMaster] isPad]} {
      return $inst
    }
  }
  return ""
}
set pad_count 0
foreach side {north east south west} {
  set wrong {}
  foreach name $floorplan(pads,$side) {
    set inst [pad_instance $name]
    if {$inst eq ""} {
      lappend wrong "$name missing"
      continue
    }
    incr pad_count
    set box [$inst getBBox]
    set distance(west) [expr {[$box xMin] - [$die xMin]}]
    set distance(east) [expr {[$die xMax] - [$box xMax]}]
    set distance(south) [expr {[$box yMin] - [$die yMin]}]
    set distance(north) [expr {[$die yMax] - [$box yMax]}]
    set nearest west
    foreach candidate {east south north} {
      if {$distance($candidate) < $distance($nearest)} {
        set nearest $candidate
      }
    }
    if {$nearest ne $side || [um $distance($side)] > $floorplan(seal_um) + 1.0} {
      lappend wrong "$name on $nearest"
    }
  }
  result [expr {[llength $wrong] == 0}] "pads on the $side side" \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $floorplan(pads,$side)] pads"}]
}
set all_pads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr all_pads
  }
}
result [expr {$all_pads == $pad_count && $pad_count == 74}] "pad count" "$pad_count planned, $all_pads placed"

# Macros: place, orientation, grid, and pins facing the core's middle
set site_width 0.48
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {unit spot orient} $floorplan(macros) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "macro $unit" "[llength $found] macros match"
    continue
  }
  set inst [lindex $found 0]
  set macro_of($unit) $inst
  set box [$inst getBBox]
  lassign [split $spot _] row column
  set row_of($unit) $row
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], planned $orient"
  }
  switch $column {
    west { set offset [um [expr {[$box xMin] - [$core xMin]}]] }
    east { set offset [um [expr {[$core xMax] - [$box xMax]}]] }
    centre { set offset [um [expr {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) / 2.0}]] }
  }
  if {$offset < 0 || $offset > $site_width} {
    lappend problems [format "%.2f um from its planned %s edge" $offset $column]
  }
  if {$row eq "top" && [um [expr {[$core yMax] - [$box yMax]}]] > $row_height} {
    lappend problems "not at the top of the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend problems "off the 0.005 um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "status [$inst getPlacementStatus]"
  }

  # Signal pins on average toward the core's middle row
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
  }
  set macro_mid_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_y [expr {$pin_y / $pins}]
  if {($pin_y - $macro_mid_y) * ($core_mid_y - $macro_mid_y) <= 0} {
    lappend problems "pins face away from the core's middle"
  }
  result [expr {[llength $problems] == 0}] "macro $unit $spot $orient" \
    [expr {[llength $problems] ? [join $problems ", "] : [$inst getName]}]
}

# Rows of macros stacked from south to north
set order {bottom lower upper top}
set stacked 1
foreach {unit spot orient} $floorplan(macros) {
  foreach {other spot_other orient_other} $floorplan(macros) {
    if {![info exists macro_of($unit)] || ![info exists macro_of($other)]} {
      set stacked 0
      continue
    }
    set rank [lsearch $order $row_of($unit)]
    set rank_other [lsearch $order $row_of($other)]
    set box [$macro_of($unit) getBBox]
    set box_other [$macro_of($other) getBBox]
    if {$rank < $rank_other && [$box yMax] > [$box_other yMin]} {
      set stacked 0
    }
    if {$unit ne $other && [$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] \
        && [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
      set stacked 0
    }
  }
}
result $stacked "macro rows" "bottom, lower, upper and top rows apart and without overlap"

# Keep-outs: a halo blockage on each macro, a reduced-density band at its pin edge, and no cell inside the halo
foreach {unit spot orient} $floorplan(macros) {
  if {![info exists macro_of($unit)]} {
    continue
  }
  set inst $macro_of($unit)
  set box [$inst getBBox]
  set halo [expr {round($floorplan(halo_um) * $dbu)}]
  set has_halo 0
  set has_band 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getInstance] eq $inst && [$area xMin] <= max([$box xMin] - $halo, [$core xMin]) \
        && [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) \
        && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set has_halo 1
    }
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 \
        && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] \
        && ([$area yMax] == [$box yMin] - $halo || [$area yMin] == [$box yMax] + $halo)} {
      set has_band 1
    }
  }
  set intruders 0
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isCore]} {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        incr intruders
      }
    }
  }
  result [expr {$has_halo && $has_band && $intruders == 0}] "keep-outs of $unit" \
    "halo $has_halo, pin band $has_band, $intruders cells inside the halo"
}

# Signal layers within Metal1 to Metal5
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_ok [expr {[llength $route(signal_layers)] == 2}]
foreach layer $route(signal_layers) {
  if {$layer ni $allowed} {
    set layers_ok 0
  }
}
result $layers_ok "signal layers" [join $route(signal_layers) " to "]

# Scan chains: follow each from its scan-in pad through flops and buffers to its output pad
proc next_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A1" && [string match scan_out_mux_* [$inst getName]]} {
      lappend found [list end $inst]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach link [next_links [[$inst findITerm X] getNet]] {
        lappend found $link
      }
    }
  }
  return $found
}
set stitched 0
foreach inst [flops] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    incr stitched
  }
}
set chains_found 0
set scanned 0
for {set chain 0} {$chain < [llength $scan(in)]} {incr chain} {
  set expected [expr {$chain < $scan(chains,clk_core) ? "clk_core" : "clk_bunch"}]
  set net [pad_core_net [lindex $scan(in) $chain]]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$end eq ""} {
    set links {}
    foreach link [next_links $net] {
      if {[lindex $link 0] eq "end" || [[lindex $link 1] findITerm SCE] ne "NULL"} {
        lappend links $link
      }
    }
    if {[llength $links] != 1} {
      break
    }
    lassign [lindex $links 0] kind inst
    if {$kind eq "end"} {
      set end $inst
      break
    }
    incr length
    set last $inst
    if {[clock_root $inst] ni $clocks} {
      lappend clocks [clock_root $inst]
    }
    set net [[$inst findITerm Q] getNet]
  }
  set problems {}
  if {$end eq ""} {
    lappend problems "broken after $length flops"
  } else {
    set pad [output_pad [lindex $scan(out) $chain]]
    if {[[$end findITerm X] getNet] ne [[$pad findITerm c2p] getNet]} {
      lappend problems "ends away from [lindex $scan(out) $chain]"
    }
  }
  if {$clocks ne [list $expected]} {
    lappend problems "clocks $clocks, planned $expected"
  }
  if {$last ne ""} {
    foreach pattern $scan(first_stage) {
      if {[string match $pattern [$last getName]]} {
        lappend problems "ends on the synchronizer first stage [$last getName]"
      }
    }
  }
  if {[llength $problems] == 0} {
    incr chains_found
    incr scanned $length
  }
  result [expr {[llength $problems] == 0}] "scan chain $chain" \
    [expr {[llength $problems] ? [join $problems ", "] : "$length flops on $expected"}]
}
set planned [expr {$scan(chains,clk_core) + $scan(chains,clk_bunch)}]
result [expr {$chains_found == $planned && $scanned == $stitched}] "scan chain count" \
  "$chains_found of $planned chains hold $scanned of $stitched stitched flops"

# Spare cells: each group whole, fixed, tied low and unloaded, outside scan and the clock trees
set tie_master [lindex $spare(tie) 0]
set mix {}
foreach {cell count} $spare(cells) {
  dict set mix $cell $count
}
set group_members {}
set logic_cells {}
set spare_count 0
set placed_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match *fill* [$master getName]]} {
    continue
  }
  if {[regexp {^spare_([0-9]+_[0-9]+[we]?)_} [$inst getName] -> group]} {
    dict lappend group_members $group $inst
    incr spare_count
  } else {
    incr placed_count
    lappend logic_cells $inst
  }
}
set whole 0
set problems {}
foreach {group members} $group_members {
  set kinds {}
  set ties 0
  foreach inst $members {
    set cell [[$inst getMaster] getName]
    if {$cell eq $tie_master} {
      incr ties
    } else {
      dict incr kinds $cell
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not fixed and untouchable"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$cell eq $tie_master} {
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare(tie_fanout)} {
          lappend problems "[$inst getName] drives no net or more than $spare(tie_fanout) loads"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend problems "[$iterm getName] drives [$net getName]"
        }
      } else {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[$driver getInst] getName] ni [lmap member $members {$member getName}] \
            || [[[$driver getInst] getMaster] getName] ne $tie_master} {
          lappend problems "[$iterm getName] is not tied within its group"
        }
      }
    }
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      lappend problems "[$inst getName] is a scan flop"
    }
  }
  if {[lsort -stride 2 -index 0 $kinds] eq [lsort -stride 2 -index 0 $mix] && $ties > 0} {
    incr whole
  } else {
    lappend problems "group $group holds $kinds and $ties ties"
  }
}
set groups [dict size $group_members]
result [expr {$groups > 0 && $whole == $groups}] "spare groups whole" "$whole of $groups groups hold the planned mix"
result [expr {[llength $problems] == 0}] "spare cells fixed, tied and unloaded" \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$spare_count cells"}]
puts [format "check_floorplan: %d spare cells among %d placed cells" $spare_count [expr {$spare_count + $placed_count}]]

# Reach: the distance from each placed logic cell to the nearest group's centre
set centres {}
foreach {group members} $group_members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
set farthest 0.0
set far_cell ""
set beyond 0
if {[llength $centres] > 0} {
  foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e12
    foreach {centre_x centre_y} $centres {
      set gap [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$gap < $nearest} {
        set nearest $gap
      }
    }
    set nearest [um $nearest]
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell [$inst getName]
    }
    if {$nearest > $spare(reach_um)} {
      incr beyond
    }
  }
}
result [expr {[llength $centres] > 0 && $beyond == 0}] "spare reach" \
  [format "farthest logic cell %.0f um from a group (%s), %d beyond %.0f um" $farthest $far_cell $beyond $spare(reach_um)]

foreach key [array names pending] {
  incr failed
  puts "check_floorplan: FAIL  the pending row floorplan:$key names no item of this check"
}

puts "check_floorplan: $passed passed, $open_items open, $failed failed"
if {$failed > 0} {
  exit 1
}
