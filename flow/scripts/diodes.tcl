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
# A pin that has a diode or tie of its net within the reach keeps it, so that the stages after
# a repair add only what is missing.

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

# The places of a net's diodes and tie cells
proc net_diodes {net diode} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $diode || [is_tie $inst]} {
      lappend found [$inst getLocation]
    }
  }
  return $found
}

# A tie cell: its output is a diffusion, and it drives nothing else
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

# True when one of the places lies within the reach of the point
proc within_reach {places x y reach} {
  foreach place $places {
    lassign $place px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Put a diode on each macro input and on each gate input that a macro output drives, where
# no diode or tie of the net lies within the reach; a macro input that a tie cell drives
# alone gets the tie moved beside it instead. The cells are placed unlegalized; the caller
# legalizes them. Returns the number of diodes added and of ties moved.
proc protect_macro_pins {diode prefix offset_um reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode]
  if {$master eq "NULL"} {
    error "no diode cell $diode"
  }
  set reach [expr {round($reach_um * $dbu)}]
  set targets {}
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
        lappend targets $net {*}[macro_pin_diode_location $iterm $offset_um]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          set sink_master [$sink_inst getMaster]
          if {![$sink isInputSignal] || [$sink_master isBlock] || [$sink_master getName] eq $diode} {
            continue
          }
          lappend targets $net {*}[$sink_inst getLocation]
        }
      }
    }
  }
  set added 0
  set moved 0
  foreach {net x y} $targets {
    if {[within_reach [net_diodes $net $diode] $x $y $reach]} {
      continue
    }
    set tie [single_load_tie $net]
    if {$tie ne "NULL" && [[$tie getMaster] isCore] && [$tie getPlacementStatus] eq "PLACED"} {
      $tie setLocation $x $y
      incr moved
      continue
    }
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
  return [list $added $moved]
}
