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
# The stages after a repair count each net's diodes against its protected pins and add only
# what is missing, since a buffer put between a pin and its diode leaves the pin's new net
# without one. The legalizer puts most of these cells 40 to 60 um from their pins, as the rows
# in front of a macro's pin edge are full; each is joined to its pin on Metal2 where the route
# allows.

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

# Protect each macro input and each gate input that a macro output drives. A macro input that
# a tie cell drives alone is protected by its tie, which is moved beside the pin when
# move_ties is set. Every other net gets diodes until it has one for each protected pin, at
# the pins farthest from its diodes. The cells are placed unlegalized; the caller legalizes
# them. Returns the number of diodes added and of ties moved.
proc protect_macro_pins {diode prefix offset_um move_ties} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  if {$master eq "NULL"} {
    error "no diode cell $diode"
  }
  set nets {}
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
        dict lappend nets $net [macro_pin_diode_location $iterm $offset_um]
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
  set added 0
  set moved 0
  dict for {net spots} $nets {
    set tie [single_load_tie $net]
    if {$tie ne "NULL"} {
      if {$move_ties && [$tie getPlacementStatus] eq "PLACED"} {
        $tie setLocation {*}[lindex $spots 0]
        incr moved
      }
      continue
    }
    set places [net_diodes $net $diode]
    set missing [expr {[llength $spots] - [llength $places]}]
    if {$missing <= 0} {
      continue
    }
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
  return [list $added $moved]
}
