# Netlist queries for the constraints

# Names are flat, with the hierarchy joined by dots after synthesis or by slashes
# in a linked hierarchy, so a dot in a pattern stands for either.
proc ctc_match {pattern name} {
  return [string match [string map {. {[./]}} $pattern] $name]
}

# Return every clock but the one named
proc ctc_other_clocks {clock} {
  set others {}
  foreach other [all_clocks] {
    if {[get_full_name $other] ne $clock} {
      lappend others $other
    }
  }
  return $others
}

# Return the registers on a clock whose instance or output net matches one of
# the patterns. Synthesis names a register after one of the nets that it drives,
# inside its own unit or in the unit above, so a group may need a pattern for
# each. Patterns that match nothing stop the constraints, since the exception
# that they feed would then be lost without a trace.
proc ctc_registers {clock patterns} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set names [list [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        lappend names [get_full_name $net]
      }
    }
    set hit 0
    foreach name $names {
      foreach pattern $patterns {
        if {[ctc_match $pattern $name]} {
          set hit 1
        }
      }
    }
    if {$hit} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register on $clock matches $patterns"
  }
  puts "constraints: [llength $found] registers on $clock match $patterns"
  return $found
}

# Return the data pins of registers
proc ctc_data_pins {cells} {
  return [get_pins -of_objects $cells -filter "lib_pin_name == D"]
}

# Return the first stages of the two-flop synchronizers on a clock
proc ctc_synchronizer_inputs {clock} {
  return [ctc_data_pins [ctc_registers $clock *.meta*]]
}

# Return the scan data pins that ports reach: the heads of the scan chains,
# which exist only once the chains are stitched.
proc ctc_chain_heads {ports} {
  set heads {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      lappend heads $pin
    }
  }
  return $heads
}

# Return the registers on a clock that reach ports: the tails of the scan
# chains in test mode, once the chains are stitched.
proc ctc_chain_tails {ports clock} {
  set on_clock {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set on_clock [get_full_name $cell] 1
  }
  set tails {}
  foreach cell [get_fanin -to $ports -startpoints_only -only_cells -flat] {
    if {[dict exists $on_clock [get_full_name $cell]]} {
      lappend tails $cell
    }
  }
  return $tails
}

# Return a pin of every SRAM macro
proc ctc_macro_pins {pattern} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  if {![llength $macros]} {
    error "no SRAM macro in the netlist"
  }
  return [get_pins -of_objects $macros -filter "lib_pin_name =~ $pattern"]
}
