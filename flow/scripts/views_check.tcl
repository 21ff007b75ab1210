# Read-back of the hand-off views

source flow/scripts/views_corners.tcl
set out $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set top $design(top)
set failed 0
source $out/logs/layout_expected.tcl

proc fail {message} {
  global failed
  incr failed
  puts "views_check: FAIL $message"
}

proc need {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  return $path
}

# Return the signal ports of the chip as name and direction pairs
proc signal_ports {} {
  global expected
  set result {}
  foreach {name direction type} $expected(ports) {
    if {$type eq "SIGNAL"} {
      lappend result $name $direction
    }
  }
  return $result
}

switch $check {
  layout {
    # Link the netlist against the kit's views and the chip's abstract, in OpenROAD
    set netlist [need $out/$::env(VIEWS_NETLIST)]
    read_lef $kit(tech_lef)
    foreach lef $kit(lefs) {
      read_lef $lef
    }
    read_lef [need $out/$top.lef]
    views_read_libraries slow
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    puts "views_check: $netlist linked, $instances instances, [llength [$block getBTerms]] ports"

    # Compare the instances and ports with the database. Supply ports are only in the
    # physical netlist, where write_verilog declares them inout.
    set physical [string match *_pg.v $netlist]
    set key [expr {$physical ? "pg_instances" : "instances"}]
    if {$instances != $expected($key)} {
      fail "$netlist has $instances instances, the database $expected($key)"
    }
    set count 0
    foreach {name direction type} $expected(ports) {
      if {$type ne "SIGNAL" && !$physical} {
        continue
      }
      incr count
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "$netlist has no port $name"
      } elseif {$type eq "SIGNAL" && [$bterm getIoType] ne $direction} {
        fail "$netlist port $name is [$bterm getIoType], the database $direction"
      }
    }
    if {[llength [$block getBTerms]] != $count} {
      fail "$netlist has [llength [$block getBTerms]] ports, the database $count"
    }

    # Compare the abstract's outline and pins with the database
    set abstract [[ord::get_db] findMaster $top]
    if {$abstract eq "NULL"} {
      fail "$top.lef holds no macro $top"
    } else {
      lassign $expected(die) x0 y0 x1 y1
      if {[$abstract getWidth] != $x1 - $x0 || [$abstract getHeight] != $y1 - $y0} {
        fail "$top.lef is [$abstract getWidth] by [$abstract getHeight], the die [expr {$x1 - $x0}] by [expr {$y1 - $y0}]"
      }
      set pins 0
      foreach {name direction type} $expected(ports) {
        set mterm [$abstract findMTerm $name]
        if {$mterm eq "NULL"} {
          fail "$top.lef has no pin $name"
        } elseif {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $type} {
          fail "$top.lef pin $name is [$mterm getIoType] [$mterm getSigType], the database $direction $type"
        } elseif {![llength [$mterm getMPins]]} {
          fail "$top.lef pin $name has no shape"
        } else {
          incr pins
        }
      }
      if {[llength [$abstract getMTerms]] != [llength $expected(ports)] / 3} {
        fail "$top.lef has [llength [$abstract getMTerms]] pins, the database [expr {[llength $expected(ports)] / 3}] ports"
      }
      set obstructions [llength [$abstract getObstructions]]
      puts "views_check: $top.lef is [expr {[$abstract getWidth] / 1000.0}] um square, $pins pins, $obstructions obstructions"
      if {$obstructions == 0} {
        fail "$top.lef has no obstruction"
      }
    }
  }

  liberty {
    # Time a board that holds only the model, in OpenSTA
    set corner [views_corner]
    set model [need $out/${top}_$corner.lib]
    read_liberty $model
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cell]} {
      error "$model holds no cell ${top}_$corner/$top"
    }

    # Write the board netlist: every chip pin to a board port of the same name
    set widths {}
    set singles {}
    foreach {name direction type} $expected(ports) {
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
          dict set widths $bus [expr {$bit + 1}]
        }
        dict set directions $bus $direction
      } else {
        lappend singles $name
        dict set directions $name $direction
      }
    }
    set board $out/logs/board_$corner.v
    set file [open $board w]
    puts $file "module board ([join [concat $singles [dict keys $widths]] {, }]);"
    foreach name $singles {
      puts $file "  [string tolower [dict get $directions $name]] $name;"
    }
    dict for {bus width} $widths {
      puts $file "  [string tolower [dict get $directions $bus]] \[[expr {$width - 1}]:0\] $bus;"
    }
    set connections {}
    foreach name [concat $singles [dict keys $widths]] {
      lappend connections ".$name\($name\)"
    }
    puts $file "  $top u_chip ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $board
    link_design board

    # Relate every data port to every clock, so that a port with an arc in the model gets a slack
    foreach clock {clk_core clk_bunch tck} {
      create_clock -name $clock -period 100.0 [get_ports $clock]
    }
    set clocks [all_clocks]
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach clock $clocks {
      set_input_delay -add_delay -clock $clock 0.0 $inputs
      set_output_delay -add_delay -clock $clock 0.0 $outputs
    }
    set_load 10.0 $outputs

    # Every data port must have a check or a delay against a clock. The static test
    # pins carry none, and the reset has no hold check.
    set static {test_mode scan_en}
    set timed 0
    foreach {name direction} [signal_ports] {
      if {$name in {clk_core clk_bunch tck}} {
        continue
      }
      set port [get_ports $name]
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      set has_slack [expr {abs($setup) < 1e20 || abs($hold) < 1e20}]
      if {$name in $static} {
        if {$has_slack} {
          fail "$name has a data arc in $model"
        }
      } elseif {!$has_slack} {
        fail "$name has no arc to a clock in $model"
      } else {
        incr timed
      }
    }
    puts "views_check: $model linked on a board, $timed ports timed against the clocks"
  }

  spef {
    # Annotate the logical netlist with the corner's wires, in OpenSTA
    set corner [views_corner]
    set spef [need $out/${top}_$corner.spef]
    views_read_libraries $corner
    read_verilog [need $out/$top.v]
    link_design $top

    # Warnings from the reader count as failures: the SPEF and the netlist must agree
    set messages $out/logs/read_spef_$corner.log
    log_begin $messages
    set status [catch {read_spef $spef} result]
    log_end
    if {$status} {
      error $result
    }
    set file [open $messages]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[regexp -nocase {warning|error} $line]} {
        fail "read_spef: $line"
      }
    }

    # Only the nets from the pads to the bond pads may lack wires: the pad cells
    # draw them, so extraction leaves them out. That is one per signal port.
    # An output that the netlist leaves open, or whose net holds no other pin and
    # no port (the spare cells' outputs), has no wire to extract either, and is
    # counted apart.
    set pad_nets [expr {[llength [signal_ports]] / 2}]
    set open_drivers 0
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      error "cannot parse report_parasitic_annotation: $report"
    }
    set strays {}
    foreach line [split $report "\n"] {
      set pin [string trim $line]
      if {$pin eq "" || [string match Found* $pin]} {
        continue
      }
      if {[regexp {^u_pad_\w+/pad$} $pin] || [llength [get_ports -quiet $pin]]} {
        continue
      }
      set driver [get_pins -quiet $pin]
      set net [get_nets -quiet -of_objects $driver]
      # OpenSTA gives NULL for a pin that is on no net
      if {[llength $driver] == 1 && ($net in {{} NULL} ||
          ([llength [get_pins -quiet -of_objects $net]] == 1 &&
           ![llength [get_ports -quiet -of_objects $net]]))} {
        incr open_drivers
        continue
      }
      lappend strays $pin
    }
    set allowed [expr {$pad_nets + $open_drivers}]
    puts "views_check: $open_drivers unannotated drivers with no load on their net"
    if {[llength $strays]} {
      fail "[llength $strays] unannotated drivers are not on pad nets, such as [lrange $strays 0 4]"
    }
    puts "views_check: $spef, $unannotated unannotated and $partial partially unannotated drivers, $allowed allowed"
    if {$unannotated > $allowed || $partial > 0} {
      fail "$spef leaves $unannotated drivers unannotated and $partial partially, more than the $pad_nets pad nets and $open_drivers open outputs"
    }
  }

  sdc {
    # Read one mode's constraints onto the logical netlist, in OpenSTA, at the slow corner
    set mode $::env(VIEWS_MODE)
    if {$mode ni $views(modes)} {
      error "unknown mode $mode, expected one of $views(modes)"
    }
    set sdc [need $out/${top}_$mode.sdc]
    views_read_libraries slow
    read_verilog [need $out/$top.v]
    link_design $top

    # Warnings from the reader count as failures: every object that the constraints
    # name must exist in the netlist
    set messages $out/logs/read_sdc_$mode.log
    log_begin $messages
    set status [catch {read_sdc $sdc} result]
    log_end
    if {$status} {
      error $result
    }
    set file [open $messages]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[regexp -nocase {warning|error} $line]} {
        fail "read_sdc: $line"
      }
    }

    # Every clock that the file creates must be defined, and the clocks must time paths
    set file [open $sdc]
    set text [read $file]
    close $file
    set written [regexp -all -line {^create(_generated)?_clock } $text]
    set defined [llength [all_clocks]]
    if {$written == 0 || $defined != $written} {
      fail "$sdc creates $written clocks, OpenSTA holds $defined"
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      fail "$sdc times no path on the netlist"
    }
    puts "views_check: $sdc read onto $top.v, $defined clocks"
  }

  default {
    error "unknown check $check"
  }
}

if {$failed} {
  puts "views_check: $check FAIL, $failed problems"
  exit 1
}
puts "views_check: $check PASS"
