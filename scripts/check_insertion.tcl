# Clock insertion delay and skew at one corner

set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set sdc_file constraints/ctc_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
set insertion_limit 3.5
set skew_limit 0.6
set clocks {clk_core clk_bunch}
set slew_clocks {clk_core clk_bunch tck}
set failed 0
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc fail {message} {
  global failed
  incr failed
  puts "check_insertion: FAIL $message"
}

# Liberty of the corner: cells, pads, pad corner, macros
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
switch $corner {
  slow {
    set capacitance_scale 1.12
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set macros slow_1p08V_125C
  }
  typ {
    set capacitance_scale 1.0
    set cells typ_1p20V_25C
    set pads typ_1p2V_3p3V_25C
    set macros typ_1p20V_25C
  }
  fast {
    set capacitance_scale 0.88
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set macros fast_1p32V_m55C
  }
  default {
    puts "check_insertion: FAIL unknown corner $corner"
    exit 1
  }
}
if {![file exists $database]} {
  puts "check_insertion: FAIL $database does not exist"
  exit 1
}
puts "check_insertion: corner $corner, reading $database"
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
# The pad view of the corner, and the pad ring's corner and filler cells, which no corner
# view holds (written by scripts/io_ring_lib.py), so that each cell has one definition
read_liberty $ref/sg13g2_io/lib/sg13g2_io_$pads.lib
if {![info exists ::env(CHECK_IO_RING_LIB)] || ![file exists $::env(CHECK_IO_RING_LIB)]} {
  puts "check_insertion: FAIL the pad ring's Liberty (CHECK_IO_RING_LIB) does not exist"
  exit 1
}
read_liberty $::env(CHECK_IO_RING_LIB)
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $ref/sg13g2_sram/lib/${macro}_$macros.lib
}

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Report the late derate that every arrival carries. The specification reads the limit
# with it, the stricter reading.
set derates {}
foreach file [glob -nocomplain [file dirname $sdc_file]/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-late\s+-(cell|net)_delay\s+([0-9.]+)} $line -> kind value]} {
      lappend derates "$kind $value"
    }
  }
  close $handle
}
if {[llength $derates] == 0} {
  puts "check_insertion: the arrivals carry no late derate"
} else {
  puts "check_insertion: the arrivals carry the late derate of the constraints ([join $derates {, }])"
}

# Walk each clock from its pad through buffers, inverters, delay cells and clock gates, and
# collect the tree's pins and the sinks at flops and macros. The test clock is walked for its
# slew only.
proc is_tree_cell {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name] || [string match sg13g2_dly* $name] ||
    [string match sg13g2_*lgcp* $name]}]
}

foreach clock $slew_clocks {
  set tree_pins($clock) {}
  set sinks($clock) {}
  set buffers($clock) 0
  set pad NULL
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getInst] findITerm p2c] ne "NULL"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} {
    puts "check_insertion: FAIL no input pad on $clock"
    exit 1
  }
  set start [[$pad findITerm p2c] getNet]
  set queue [list $start]
  set drivers($clock) [list "[$pad getName]/p2c"]
  set seen($clock,[$start getName]) 1
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[is_tree_cell $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend tree_pins($clock) $pin
        if {![string match *lgcp* [$master getName]]} {
          incr buffers($clock)
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
            lappend tree_pins($clock) "[$inst getName]/[[$output getMTerm] getName]"
            lappend drivers($clock) "[$inst getName]/[[$output getMTerm] getName]"
            if {![info exists seen($clock,[$next getName])]} {
              set seen($clock,[$next getName]) 1
              lappend queue $next
            }
          }
        }
      } elseif {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
        lappend sinks($clock) $pin
        lappend tree_pins($clock) $pin
      }
    }
  }
  set flop_count 0
  set macro_count 0
  foreach pin $sinks($clock) {
    if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
      incr macro_count
    } else {
      incr flop_count
    }
  }
  puts [format "check_insertion: %s reaches %d flop and %d macro clock pins through %d buffers and inverters" \
    $clock $flop_count $macro_count $buffers($clock)]
}

# Refuse a database without a clock tree
foreach clock $clocks {
  if {$buffers($clock) == 0} {
    fail "$clock has no clock tree (no buffer or inverter between its pad and its sinks)"
  }
}
if {$failed} {
  puts "check_insertion: FAIL corner $corner, no clock tree in $database"
  exit 1
}

# A port's functional and BIST clock pins must share a net. The macro views time the read
# data from the functional pin and the BIST inputs from the BIST pin, so a BIST pin on a
# later net makes the BIST-mode timing of the collar's compare optimistic.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set functional [$inst findITerm ${port}_CLK]
    set bist [$inst findITerm ${port}_BIST_CLK]
    if {$functional eq "NULL" || $bist eq "NULL"} {
      continue
    }
    if {[$functional getNet] ne [$bist getNet]} {
      fail "[$inst getName] ${port}_CLK and ${port}_BIST_CLK are on different nets"
    }
  }
}

# Extract the routed wires and read them back at the corner's RC
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction rules hold no via resistance and the flow's database carries its own
  # estimate, so every cut takes the kit's technology LEF value, as sign-off does.
  set handle [open $ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\w+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "check_insertion: $layer $ohms ohm a cut"
    }
  }
  close $handle

  puts "check_insertion: extracting parasitics from the routed wires at [elapsed]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set nominal $out_dir/$corner.nominal.spef
  write_spef $nominal

  # Scale every capacitance for the corner, since the kit's rules are nominal only
  set spef $out_dir/$corner.spef
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance_scale PF\n" text]} {
    puts "check_insertion: FAIL no *C_UNIT line in $nominal"
    exit 1
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  unset text
  file delete $nominal
  read_spef $spef
  puts "check_insertion: read $spef, capacitance times $capacitance_scale, at [elapsed]"

  # Require parasitics on every net of both trees
  sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  foreach name [lrange [split $report "\n"] 1 end] {
    set unannotated([string map {\\ {}} [string trim $name]]) 1
  }
  set missing 0
  foreach clock $clocks {
    foreach pin $drivers($clock) {
      if {[info exists unannotated([string map {\\ {}} $pin])]} {
        incr missing
        puts "check_insertion: $clock net driven by $pin has no parasitics"
      }
    }
  }
  if {$missing} {
    puts "check_insertion: FAIL $missing clock nets without parasitics in $spef"
    exit 1
  }
  puts "check_insertion: parasitics on every net of both clock trees at [elapsed]"
} else {
  # Estimate clock wires on Metal4 with the corner's capacitance, as the flow does before routing
  source $platform/setRC.tcl
  set_wire_rc -clock -layer Metal4
  set scene [sta::cmd_scene]
  set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $capacitance_scale}]
  puts "check_insertion: estimating parasitics from placement (no routed wires), clock wires on Metal4"
  estimate_parasitics -placement
}

# Read the clock-path transition limit of each clock from the constraints. Every clock needs
# one. The timer applies a clock-path limit only to ideal clock pins, so once the clocks are
# propagated neither the flow's repair nor the sign-off electrical check sees it, and this
# check is where the limit is held.
foreach file [glob -nocomplain [file dirname $sdc_file]/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
      fail "cannot read the clock-path limit in $file: $line"
      continue
    }
    foreach name $names {
      set slew_limit($name) $value
    }
  }
  close $handle
}
foreach clock $slew_clocks {
  if {![info exists slew_limit($clock)]} {
    fail "the constraints set no clock-path transition limit on $clock"
    set slew_limit($clock) 0.0
  } else {
    puts "check_insertion: $clock clock-path transition limit $slew_limit($clock) ns"
  }
}

# Read the slew at every pin of each tree, and write them out from the worst down
puts "check_insertion: reading the clock slews at [elapsed]"
set slews {}
foreach clock $slew_clocks {
  set worst_slew 0.0
  set worst_slew_pin ""
  set over_slew 0
  foreach pin $tree_pins($clock) {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew eq "" || ![string is double $slew] || $slew <= 0.0} {
      fail "$clock has no slew at $pin"
      continue
    }
    lappend slews [list $clock $pin $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin
    }
    if {$slew > $slew_limit($clock)} {
      incr over_slew
      if {$over_slew <= 10} {
        puts [format "check_insertion: %s slew %.3f ns at %s" $clock $slew $pin]
      }
    }
  }
  puts [format "check_insertion: %s corner %s worst clock slew %.3f ns (limit %.2f) at %s, %d of %d tree pins over" \
    $clock $corner $worst_slew $slew_limit($clock) $worst_slew_pin $over_slew [llength $tree_pins($clock)]]
  if {$over_slew} {
    fail [format "%s clock slew %.3f ns over %.2f ns at %d tree pins" $clock $worst_slew $slew_limit($clock) $over_slew]
  }
}
set handle [open $out_dir/$corner.slew.txt w]
foreach entry [lsort -real -decreasing -index 2 $slews] {
  puts $handle [format "%s %.4f %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
close $handle
puts "check_insertion: clock slews in $out_dir/$corner.slew.txt"

# Arrival of the rising edge at every sink
puts "check_insertion: timing the clock trees at [elapsed]"
foreach clock $clocks {
  set latest -1.0
  set earliest 1e9
  set over($clock) 0
  foreach pin $sinks($clock) {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "$clock has no arrival at $pin"
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
    if {$arrival > $insertion_limit} {
      incr over($clock)
      if {$over($clock) <= 10} {
        puts [format "check_insertion: %s insertion %.3f ns at %s" $clock $arrival $pin]
      }
    }
  }
  if {$latest < 0} {
    fail "$clock reaches no sink"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "check_insertion: %s corner %s insertion %.3f ns (limit %.1f) at %s" $clock $corner $latest $insertion_limit $latest_pin]
  puts [format "check_insertion: %s corner %s earliest %.3f ns at %s" $clock $corner $earliest $earliest_pin]
  puts [format "check_insertion: %s corner %s skew %.3f ns (limit %.1f)" $clock $corner $skew $skew_limit]
  if {$latest > $insertion_limit} {
    fail [format "%s insertion %.3f ns over %.1f ns at %d sinks" $clock $latest $insertion_limit $over($clock)]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
}

if {$failed} {
  puts "check_insertion: FAIL corner $corner, $failed problems"
  exit 1
}
puts "check_insertion: PASS corner $corner after [elapsed]"
