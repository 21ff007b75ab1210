# Channel-mask ECO: keep the new cells' pins reachable past release 1.1's wires
#
# The changed nets are routed with every other net held (eco1_route.tcl). A new cell whose
# Metal1 pin lies under held Metal2 on every track across it cannot be reached: on run 38's
# database, 1,248 of the 1,261 router markers after the first pass lay over new cells, and
# the 375 held nets that they named would have had to be rerouted. This pass moves each such
# cell to the nearest free sites where every connected signal pin has an access point: a
# Metal2 track over the pin's Metal1 where no held Metal2 wire or via pad comes within the
# Metal2 spacing of a via pad.

namespace eval eco_access {
  variable track_pitch 480
  variable track_offset 0
  # half a Via1 pad on Metal2 (0.29 um long) and the Metal2 spacing (0.21 um)
  variable reach_x 355
  variable reach_y 355
}

# Note the Metal2 shapes of every routed net that is not in the changed list, by track
proc eco_access::note_held_metal2 {changed} {
  variable track_pitch
  variable track_offset
  variable reach_x
  variable blocked
  array unset blocked
  set skip [dict create]
  foreach net $changed {
    dict set skip [$net getName] 1
  }
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {"Metal2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
        } elseif {[[odb::dbWirePathShape_layer_get $path_shape] getName] ne "Metal2"} {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set first [expr {int(ceil(double($x1 - $reach_x - $track_offset) / $track_pitch))}]
        set last [expr {int(floor(double($x2 + $reach_x - $track_offset) / $track_pitch))}]
        for {set track $first} {$track <= $last} {incr track} {
          lappend blocked($track) [list [$shape yMin] [$shape yMax]]
        }
        incr shapes
      }
    }
    odb::delete_dbWirePathItr $iterator
  }
  puts "eco1: [format %d $shapes] held Metal2 shapes noted on [array size blocked] tracks"
}

# The Metal1 shapes of a master's signal pins, in the master's own frame. A pin none of
# whose shapes holds a Via1 pad by itself (the nand4's A and B, the clock gate's GATE) is
# taken as its bounding box, where the router puts the pad across two shapes.
proc eco_access::pin_boxes {master} {
  variable pins
  set name [$master getName]
  if {![info exists pins($name)]} {
    set result {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      set holds_pad 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {($width >= 210 && $height >= 290) || ($width >= 290 && $height >= 210)} {
              set holds_pad 1
            }
          }
        }
      }
      if {!$holds_pad && [llength $boxes] > 0} {
        set boxes [list [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
          [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
          [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
          [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]]
      }
      lappend result [$mterm getName] $boxes
    }
    set pins($name) $result
  }
  return $pins($name)
}

# Whether a pin box, placed, has a free access point: a place where the box holds a Via1's
# Metal1 pad (0.21 by 0.29 um, either way round) and no held Metal2 comes within the
# spacing of its Metal2 pad. The places are on the Metal2 tracks over the box and at the
# box's middle, off the tracks, as the router's pin access tries both.
proc eco_access::box_free {x1 y1 x2 y2} {
  variable track_pitch
  variable track_offset
  variable reach_y
  variable blocked
  foreach {inset_x inset_y} {105 145 145 105} {
    if {$x2 - $x1 < 2 * $inset_x || $y2 - $y1 < 2 * $inset_y} {
      continue
    }
    set xs {}
    set first [expr {int(ceil(double($x1 + $inset_x - $track_offset) / $track_pitch))}]
    set last [expr {int(floor(double($x2 - $inset_x - $track_offset) / $track_pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      lappend xs [expr {$track_offset + $track * $track_pitch}]
    }
    lappend xs [expr {($x1 + $x2) / 2}]
    set ys {}
    for {set y [expr {$y1 + $inset_y}]} {$y <= $y2 - $inset_y} {incr y 105} {
      lappend ys $y
    }
    foreach x $xs {
      # the tracks whose wires would come within the spacing of a pad at x
      set tracks {}
      set low_track [expr {int(ceil(double($x - 410 - $track_offset) / $track_pitch))}]
      set high_track [expr {int(floor(double($x + 410 - $track_offset) / $track_pitch))}]
      for {set track $low_track} {$track <= $high_track} {incr track} {
        lappend tracks $track
      }
      foreach y $ys {
        set free 1
        foreach track $tracks {
          if {[info exists blocked($track)]} {
            foreach interval $blocked($track) {
              lassign $interval low high
              if {$low < $y + $reach_y && $high > $y - $reach_y} {
                set free 0
                break
              }
            }
          }
          if {!$free} {
            break
          }
        }
        if {$free} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether every connected signal pin of inst has a free access point with the cell at
# left, bottom in orientation orient (R0 or MX)
proc eco_access::cell_free {inst left bottom orient} {
  set master [$inst getMaster]
  set height [$master getHeight]
  foreach {pin boxes} [pin_boxes $master] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set free 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      } elseif {$orient ne "R0"} {
        error "eco1: no access check for orientation $orient of [$inst getName]"
      }
      if {[box_free [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}

# Move each new cell whose pins cannot all be reached to the nearest free sites, within
# reach, where they can. Uses the rows and taken sites of eco1.tcl.
proc eco_access::repair {insts reach} {
  global row_of taken site_width
  set moved 0
  set far 0
  foreach inst $insts {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    if {[cell_free $inst $left $bottom [$inst getOrient]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    # free site positions within reach, nearest first; the cell's own place counts as free
    set index [lsearch -exact $taken($bottom) [list $left [expr {$left + $width}]]]
    if {$index < 0} {
      error "eco1: [$inst getName] is not among the taken sites of its row"
    }
    set taken($bottom) [lreplace $taken($bottom) $index $index]
    set candidates {}
    foreach row_y [array names row_of] {
      if {abs($row_y - $bottom) > $reach} {
        continue
      }
      set row $row_of($row_y)
      set row_box [$row getBBox]
      set origin [lindex [$row getOrigin] 0]
      set start [$row_box xMin]
      foreach interval [concat [lsort -integer -index 0 $taken($row_y)] [list [list [$row_box xMax] [$row_box xMax]]]] {
        lassign $interval low high
        set from [expr {max($start, $left - $reach)}]
        set from [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
        for {set x $from} {$x + $width <= $low && $x <= $left + $reach} {incr x $site_width} {
          lappend candidates [list [expr {abs($x - $left) + abs($row_y - $bottom)}] $x $row_y [$row getOrient]]
        }
        set start [expr {max($start, $high)}]
      }
    }
    set found ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost x row_y orient
      if {[cell_free $inst $x $row_y $orient]} {
        set found $candidate
        break
      }
    }
    if {$found eq ""} {
      lappend taken($bottom) [list $left [expr {$left + $width}]]
      puts "eco1: no reachable free sites within reach for [$inst getName]; it stays"
      continue
    }
    lassign $found cost x row_y orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    lappend taken($row_y) [list $x [expr {$x + $width}]]
    incr moved
    set far [expr {max($far, $cost)}]
  }
  return [list $moved $far]
}
