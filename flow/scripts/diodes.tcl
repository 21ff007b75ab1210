# Antenna diodes at the SRAM macros
#
# check_antennas and repair_antennas judge a macro pin by its LEF figures alone: they see
# neither the metal nor the gates inside the macro, and the macro's own wire takes up to 41 %
# of the kit's cumulative metal limit before the first route is drawn. A macro output, for
# its part, joins its driver only through the macro's pin on Metal2, so each gate that it
# drives stands without a driver on the lower metal of its own route. Each macro input
# therefore gets a diode beside its pin, in front of the macro's halo, and each gate input
# that a macro output drives gets one beside its cell. An input driven by a tie cell gets its
# tie cell moved there instead: the tie's output diffusion (0.39 um2, above the 0.16 um2 that
# the kit's antenna deck takes as a diode) protects the pin as a diode does, and costs no area.
# The stages after a repair count each net's diodes against its protected pins: a buffer put
# between a pin and its diode leaves the pin's new net without one and the old net with one too
# many, so the missing ones are added and the surplus ones removed. The legalizer puts most of
# these cells 40 to 60 um from their pins, as the rows in front of a macro's pin edge are full;
# each is joined to its pin on Metal2 where the route allows. The diodes and the moved ties load
# the nets that they protect, so repair_protected_nets repairs slew, capacitance and fanout again
# after them, and protects the nets that this repair splits, until no diode is added or removed.

# Where a macro pin's diode goes: the pin's centre, moved out of the macro by the offset,
# which clears its halo, across the macro edge nearest to the pin
proc macro_pin_diode_location {iterm offset_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set out [expr {round($offset_um * $dbu)}]
  set distances [list \
    [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -stride 2 -index 0 -integer $distances] 1]
  switch $side {
    west { set x [expr {[$box xMin] - $out}] }
    east { set x [expr {[$box xMax] + $out}] }
    south { set y [expr {[$box yMin] - $out}] }
    north { set y [expr {[$box yMax] + $out}] }
  }
  return [list $x $y]
}

# The diodes that this file adds, by name; repair_antennas names its own otherwise
set macro_diode_names {*_macro_diode_* grt_repair_diode_*}

proc own_diode {inst} {
  foreach pattern $::macro_diode_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The places of a net's diodes
proc net_diodes {net diode} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $diode} {
      lappend found [$inst getLocation]
    }
  }
  return $found
}

# The diodes of this file on a net, each with its place
proc net_own_diodes {net diode} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $diode && [own_diode $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# A tie cell: its output is a diffusion
proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# The tie cell that drives a net with this one load, or NULL
proc single_load_tie {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tie [$driver getInst]] || [llength [$net getITerms]] != 2} {
    return NULL
  }
  return [$driver getInst]
}

# Distance from a point to the nearest of the places
proc nearest_distance {places x y} {
  set best 1e18
  foreach place $places {
    lassign $place px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# The Liberty fanout limit counts a diode as a load, and the repair's fanout split groups
# loads by place: a net of five macro pins and their five diodes, which lie 40 to 60 um
# away, was split into the pins with three diodes and the other two diodes, so that each
# repair split again what the next protection undid. A macro input net whose loads with the
# diodes that it lacks would pass the limit is therefore split here, its protected pins in
# groups of half the limit along the macro edge, each group behind a buffer at its centre
# with its own diodes to come; the diodes of this file on the net are removed. The driver's
# net keeps its other loads and drives the buffers; a repair may split it further, as it
# holds no protected pin. A net that a macro output drives is not split, as a macro pin has
# no fanout limit. Returns the nets with their spots, the number of diodes removed and the
# names of the nets changed.
proc split_protected_nets {nets inputs diode prefix} {
  global global_route
  set limit $global_route(protect_fanout)
  set size [expr {$limit / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  set removed 0
  set changed {}
  set doomed {}
  set count 0
  dict for {net spots} $nets {
    set driver [$net getFirstOutput]
    if {![dict exists $inputs $net] || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] ||
        [single_load_tie $net] ne "NULL"} {
      dict set result $net $spots
      continue
    }
    set own [net_own_diodes $net $diode]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $own [$iterm getInst]] < 0} {
        incr loads
      }
    }
    set other_diodes [expr {[llength [net_diodes $net $diode]] - [llength $own]}]
    set lacking [expr {max([llength $spots] - $other_diodes, 0)}]
    if {$loads + $lacking <= $limit} {
      dict set result $net $spots
      continue
    }
    lappend doomed {*}$own
    lappend changed [$net getName]
    set pins [lsort -integer -index 2 [lsort -integer -index 1 [dict get $inputs $net]]]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
      set group [lrange $pins $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set group_spots {}
      set group_pins {}
      foreach entry $group {
        lassign $entry iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend group_spots [list $x $y]
        lappend group_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      incr count
      set name ${prefix}_split_$count
      while {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set name ${prefix}_split_${count}_[incr suffix]
      }
      insert_buffer -load_pins $group_pins -buffer_cell $global_route(protect_split_buffer) -buffer_name $name \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      set group_net [[lindex $group 0 0] getNet]
      dict set result $group_net $group_spots
      lappend changed [$group_net getName]
    }
  }
  # The diodes go after every buffer is in, since the resizer refuses to work on a chip
  # changed outside it (EST-0104)
  foreach inst $doomed {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return [list $result $removed $changed]
}

# Protect each macro input and each gate input that a macro output drives. A macro input that
# a tie cell drives alone is protected by its tie, which is moved beside the pin when
# move_ties is set. Every other net gets diodes until it has one for each protected pin, at
# the pins farthest from its diodes. A net with more diodes of this file than protected pins,
# or with a tie that protects its pin, loses those over that number, the ones farthest from its
# pins first; the diodes of repair_antennas stay. The new cells are placed unlegalized; the caller legalizes
# them. Returns the number of diodes added, of ties moved and of diodes removed, and the
# names of the nets whose loads changed.
proc protect_macro_pins {diode prefix offset_um move_ties} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  if {$master eq "NULL"} {
    error "no diode cell $diode"
  }
  set nets {}
  set inputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set spot [macro_pin_diode_location $iterm $offset_um]
        dict lappend nets $net $spot
        dict lappend inputs $net [list $iterm {*}$spot]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          set sink_master [$sink_inst getMaster]
          if {![$sink isInputSignal] || [$sink_master isBlock] || [$sink_master getName] eq $diode} {
            continue
          }
          dict lappend nets $net [$sink_inst getLocation]
        }
      }
    }
  }
  # Nets that hold diodes of this file but no protected pin, such as the input side of a
  # buffer that a repair put between a macro pin and its diode
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $diode || ![own_diode $inst]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && ![dict exists $nets $net]} {
      dict set nets $net {}
    }
  }
  set added 0
  set moved 0
  set removed 0
  set changed {}
  lassign [split_protected_nets $nets $inputs $diode $prefix] nets removed changed
  dict for {net spots} $nets {
    set tie [expr {[llength $spots] > 0 ? [single_load_tie $net] : "NULL"}]
    set needed [expr {$tie ne "NULL" ? 0 : [llength $spots]}]
    set places [net_diodes $net $diode]
    set surplus [expr {[llength [net_own_diodes $net $diode]] - $needed}]
    if {$surplus > 0} {
      set ranked {}
      foreach inst [net_own_diodes $net $diode] {
        lappend ranked [list [nearest_distance $spots {*}[$inst getLocation]] $inst]
      }
      foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$surplus - 1}]] {
        set inst [lindex $entry 1]
        foreach iterm [$inst getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      lappend changed [$net getName]
      continue
    }
    if {$tie ne "NULL"} {
      if {$move_ties && [$tie getPlacementStatus] eq "PLACED"} {
        $tie setLocation {*}[lindex $spots 0]
        incr moved
        lappend changed [$net getName]
      }
      continue
    }
    set missing [expr {[llength $spots] - [llength $places]}]
    if {$missing <= 0} {
      continue
    }
    lappend changed [$net getName]
    set ranked {}
    foreach spot $spots {
      lappend ranked [list [nearest_distance $places {*}$spot] {*}$spot]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$missing - 1}]] {
      lassign $entry distance x y
      set name ${prefix}_$added
      while {[$block findInst $name] ne "NULL"} {
        set name ${prefix}_${added}_[incr suffix]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added
    }
  }
  return [list $added $moved $removed $changed]
}

# Repair slew, capacitance and fanout on the chip whose protected nets have just changed, then
# protect the pins of the nets that the repair split, until a round adds and removes no diode.
# The new cells are legalized before each repair, since the legalizer puts a diode 40 to 60 um
# from the spot where it was put, and the chip is timed again. legalize, retime and repair
# are scripts that run at the global level. Returns the number of rounds, of diodes added and
# of diodes removed.
proc repair_protected_nets {diode prefix offset_um legalize retime repair max_rounds} {
  set total_added 0
  set total_removed 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    uplevel #0 $legalize
    uplevel #0 $retime
    uplevel #0 $repair
    lassign [protect_macro_pins $diode ${prefix}_r$round $offset_um 0] added moved removed changed
    incr total_added $added
    incr total_removed $removed
    puts "diodes: round $round of repair after the diodes: $added diodes added and $removed removed on [llength $changed] nets"
    if {$added == 0 && $removed == 0} {
      uplevel #0 $legalize
      return [list $round $total_added $total_removed]
    }
  }
  uplevel #0 $legalize
  puts "diodes: warning: after $max_rounds rounds the repair still splits protected nets"
  return [list $max_rounds $total_added $total_removed]
}
