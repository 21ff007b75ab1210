# Scan chain stitching by location

set block [ord::get_db_block]
set core [$block getCoreArea]
set enable_net [pad_core_net $scan(enable)]
set mode_net [pad_core_net $scan(mode)]

# Group the scan flops by clock
foreach clock {clk_core clk_bunch} {
  set members($clock) {}
}
foreach inst [flops] {
  if {[$inst findITerm SCE] ne "NULL"} {
    lappend members([clock_root $inst]) $inst
  }
}

# Order each clock's flops along columns, up one column and down the next, and cut the
# order into that clock's chains. Chains 0 to 5 are on clk_core, chains 6 and 7 on clk_bunch.
set chain 0
foreach clock {clk_core clk_bunch} {
  set count $scan(chains,$clock)
  set columns [expr {4 * $count}]
  set column_width [expr {double([$core dx]) / $columns}]
  set keyed {}
  foreach inst $members($clock) {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$core xMin]) / $column_width)}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set links {}
    foreach item [lrange $ordered $first $last] {
      lappend links [lindex $item 2]
    }
    set chain_of($chain) $links
    set clock_of($chain) $clock
    incr chain
  }
}

# A chain must not end on a synchronizer's first stage: swap in the nearest other flop
foreach chain [array names chain_of] {
  set links $chain_of($chain)
  set end [expr {[llength $links] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    set name [[lindex $links $index] getName]
    set first_stage 0
    foreach pattern $scan(first_stage) {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set last [lindex $links $index]
  set links [lreplace $links $index $index [lindex $links $end]]
  set chain_of($chain) [lreplace $links $end $end $last]
}

# Connect each chain from its scan-in pad to a multiplexer in front of its scan-out pad
set mux_master [[ord::get_db] findMaster $scan(mux)]
for {set chain 0} {$chain < [array size chain_of]} {incr chain} {
  set previous [pad_core_net [lindex $scan(in) $chain]]
  foreach inst $chain_of($chain) {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # Select the chain's end onto its output pad while test_mode is 1
  set pad [output_pad [lindex $scan(out) $chain]]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  set output [odb::dbNet_create $block scan_out_$chain]
  $pad_input disconnect
  $pad_input connect $output
  [$mux findITerm X] connect $output
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $mode_net

  # Place the multiplexer at the core edge nearest its pad
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$mux_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts "stitch: chain $chain on $clock_of($chain), [llength $chain_of($chain)] flops,\
    [lindex $scan(in) $chain] to [lindex $scan(out) $chain]"
}
