# Port timing at one corner

set failed 0
set rows {}
set started [clock seconds]

proc fail {message} {
  global failed
  incr failed
  puts "port_timing: FAIL $message"
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc row {text} {
  global corner rows
  set line "port_timing: $corner $text"
  puts $line
  lappend rows $line
}

proc ns {value} {
  return [format %.3f $value]
}

# Settings of the session
foreach name {CHECK_DB CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_timing: FAIL $name is not set"
    exit 1
  }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set sdc_file constraints/ctc_func.sdc
set input_hold_ns 0.08
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}

# Liberty of the corner, as the hand-off views read it
source flow/scripts/views_corners.tcl
if {$corner ni $views(corners)} {
  puts "port_timing: FAIL unknown corner $corner, expected one of $views(corners)"
  exit 1
}
set kit(corners) [list $corner]
set kit(lib,$corner) $views(lib,$corner)
set kit(cap_scale,typ) 1.0
file mkdir $out_dir
file delete $out_dir/$corner.txt

# Find the extracted wires beside the database. The nominal extraction is the typical
# corner's, and the slow and fast copies carry the scaled capacitance unit.
if {![file exists $database]} {
  puts "port_timing: FAIL $database does not exist"
  exit 1
}
if {$corner eq "typ"} {
  set spef [file rootname $database].spef
} else {
  set spef [file rootname $database]_$corner.spef
}
if {![file exists $spef]} {
  puts "port_timing: FAIL $spef does not exist"
  exit 1
}
set unit ""
set handle [open $spef]
for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
  regexp {^\*C_UNIT\s+([0-9.]+)\s+PF} $line -> unit
}
close $handle
if {$unit eq "" || abs($unit - $kit(cap_scale,$corner)) > 1e-6} {
  puts "port_timing: FAIL $spef has capacitance unit '$unit' pF, corner $corner needs $kit(cap_scale,$corner)"
  exit 1
}

# Read the chip, the functional constraints and the wires as the flow does
puts "port-timing: corner $corner, reading $database"
source flow/scripts/timing.tcl
set ::env(SDC_FILE) $sdc_file
read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner $spef
puts "port-timing: read $spef at [elapsed]"

# Only the nets between the pads and their bond pads may go without parasitics, since
# they have no routed wire. Any other unannotated driver means the wires belong to
# another database.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set pad_nets 0
set open_pins 0
foreach name [lrange [split $annotation "\n"] 1 end] {
  set name [string map {\\ {}} [string trim $name]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[get_ports -quiet $name] ne ""} {
    incr pad_nets
  } elseif {$pin ne "" && [string match spare_* $name] && [catch {get_full_name [get_nets -of_objects $pin]}]} {
    incr open_pins
  } elseif {$pin ne "" && [get_ports -quiet [get_full_name [get_nets -of_objects $pin]]] ne ""} {
    incr pad_nets
  } else {
    fail "no parasitics on the net driven by $name"
  }
}
puts "port-timing: parasitics on every net but the $pad_nets nets from pad cells to bond pads and $open_pins open outputs of spare cells"

# Ports of each row
set record_ports {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend record_ports "rec_d\[$bit\]"
}
lappend record_ports rec_frame
set tdc_ports {}
for {set tdc 0} {$tdc < 4} {incr tdc} {
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend tdc_ports "tdc${tdc}_d\[$bit\]"
  }
  lappend tdc_ports tdc${tdc}_frame
}
set spi_ports {spi_sck spi_cs_n spi_mosi}

# Refuse a missing port
foreach name [concat $record_ports spi_miso tdo $tdc_ports $spi_ports tms tdi clk_bunch tck] {
  if {[get_ports -quiet $name] eq ""} {
    fail "port $name is missing"
  }
}
if {$failed} {
  puts "port_timing: FAIL corner $corner, $failed problems"
  exit 1
}

# Return the pad cell pin on a port's net. The bond pad on the same net has no timing view.
proc pad_pin {port} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
    if {[get_lib_cells -quiet [get_property [get_cells -of_objects $pin] ref_name]] ne ""} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    fail "$port reaches [llength $pins] pad cell pins, expected one"
    return ""
  }
  return [lindex $pins 0]
}

# Return the earliest and latest change at a set of output pads after one clock edge at the
# clock's own pad. The board's driver on the clock pad, which the constraints model as a
# driving cell, is left out, so the times start where the chip receives the edge.
proc output_window {ports clock edge} {
  set clock_pad [pad_pin $clock]
  if {$clock_pad eq ""} {
    return ""
  }
  set earliest ""
  set latest ""
  foreach port $ports {
    foreach side {min max} {
      set ends [find_timing_paths -path_delay $side -${edge}_from [get_clocks $clock] -to [get_ports $port]]
      if {[llength $ends] == 0} {
        fail "no $side path from the $edge edge of $clock to $port"
        continue
      }
      set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
      set worst [find_timing_paths -path_delay $side -to [get_ports $port]]
      if {abs([[lindex $worst 0] data_arrival_time] * 1e9 - $arrival) > 1e-4} {
        fail "the worst $side path to $port is not launched by the $edge edge of $clock"
        continue
      }
      set delay [expr {$arrival - [get_property $clock_pad arrival_${side}_$edge]}]
      if {$side eq "min" && ($earliest eq "" || $delay < $earliest)} {
        set earliest $delay
        set earliest_port $port
      }
      if {$side eq "max" && ($latest eq "" || $delay > $latest)} {
        set latest $delay
        set latest_port $port
      }
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    return ""
  }
  puts [format "port-timing: %s edge of %s at its pad %.3f ns to %.3f ns, earliest change at %s, latest at %s" \
    $edge $clock [get_property $clock_pad arrival_min_$edge] [get_property $clock_pad arrival_max_$edge] \
    $earliest_port $latest_port]
  return [list $earliest $latest]
}

# Return the worst transition at the pad cells of a set of outputs
proc pad_transition {ports} {
  set worst ""
  foreach port $ports {
    set pin [pad_pin $port]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      fail "no transition at [get_full_name $pin]"
      continue
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst ne ""} {
    puts "port-timing: worst transition at $worst_pin"
  }
  return $worst
}

# Return the worst slack of the paths from a set of inputs, every input having one
proc input_slack {ports side} {
  set worst ""
  foreach port $ports {
    set ends [find_timing_paths -path_delay $side -from [get_ports $port]]
    if {[llength $ends] == 0} {
      fail "no $side path from $port"
      continue
    }
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port $port
      }
    }
  }
  if {$worst ne ""} {
    puts "port-timing: worst [dict get {max setup min hold} $side] slack from $worst_port"
  }
  return $worst
}

# Time the outputs
puts "port-timing: timing the outputs at [elapsed]"
set window [output_window $record_ports clk_bunch rise]
if {$window ne ""} {
  row "rec_d\[15:0\] rec_frame delay [ns [lindex $window 0]] ns to [ns [lindex $window 1]] ns"
}
set window [output_window spi_miso clk_bunch rise]
if {$window ne ""} {
  row "spi_miso delay [ns [lindex $window 0]] ns to [ns [lindex $window 1]] ns"
}
set window [output_window tdo tck fall]
if {$window ne ""} {
  row "tdo delay from the falling tck edge [ns [lindex $window 0]] ns to [ns [lindex $window 1]] ns"
}

# Read the output transitions in the pad library's own 10 to 90 % measure. The ports
# report the same edges in the cell library's 20 to 80 %, a quarter shorter.
set others [pad_transition [concat $record_ports spi_miso]]
set tdo_slew [pad_transition tdo]
if {$others ne "" && $tdo_slew ne ""} {
  row "output transition at the pad [ns $others] ns, tdo [ns $tdo_slew] ns"
}

# Time the inputs
puts "port-timing: timing the inputs at [elapsed]"
set setup [input_slack $tdc_ports max]
set hold [input_slack $tdc_ports min]
if {$setup ne "" && $hold ne ""} {
  row "tdc inputs setup slack [ns $setup] ns, hold slack [ns $hold] ns"
}
set setup [input_slack $spi_ports max]
set hold [input_slack $spi_ports min]
if {$setup ne "" && $hold ne ""} {
  row "spi inputs setup slack [ns $setup] ns, hold slack [ns $hold] ns"
}
set tms_setup [input_slack tms max]
set tdi_setup [input_slack tdi max]
if {$tms_setup ne "" && $tdi_setup ne ""} {
  row "tms setup slack [ns $tms_setup] ns, tdi setup slack [ns $tdi_setup] ns"
}

# Hold at every input port at the fast corner, against release 1.1's 0.08 ns
if {$corner eq "fast"} {
  foreach {name ports} [list tdc $tdc_ports spi $spi_ports tms tms tdi tdi] {
    set hold [input_slack $ports min]
    if {$hold eq ""} {
      fail "no hold slack for the $name inputs"
    } elseif {$hold < $input_hold_ns} {
      fail "$name inputs hold slack [ns $hold] ns, below [ns $input_hold_ns] ns"
    } else {
      row "$name inputs hold slack [ns $hold] ns, at least [ns $input_hold_ns] ns"
    }
  }
}

if {$failed} {
  puts "port_timing: FAIL corner $corner, $failed problems"
  exit 1
}
set handle [open $out_dir/$corner.txt w]
puts $handle [join $rows "\n"]
close $handle
puts "port-timing: corner $corner written to $out_dir/$corner.txt after [elapsed]"
