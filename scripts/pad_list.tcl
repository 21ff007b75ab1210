# Pad list of the final chip

source flow/scripts/settings.tcl
source flow/scripts/netlist.tcl
set database $design(build)/final.odb
if {[info exists ::env(PADS_DB)]} {
  set database $::env(PADS_DB)
}
set output doc/pads.rst
if {[info exists ::env(PADS_OUT)]} {
  set output $::env(PADS_OUT)
}
# The build that the list is made from, in words (make pads PADS_RELEASE="..."), if given
set release ""
if {[info exists ::env(PADS_RELEASE)]} {
  set release [string trim $::env(PADS_RELEASE)]
}
set interface doc/interface.rst
if {[info exists ::env(PADS_INTERFACE)]} {
  set interface $::env(PADS_INTERFACE)
}
set failed 0

proc fail {message} {
  global failed
  incr failed
  puts "pad_list: FAIL $message"
}

# Function of each port in operation and in test mode, by port name
set functions {
  {tdc(\d)_d\[(\d)\]}   {TDC \1 hit beat, bit \2}
  {tdc(\d)_frame}       {TDC \1 frame, 1 on the first beat of a hit}
  {rec_d\[(\d+)\]}      {record, bit \1 of each half}
  {rec_frame}           {record frame, 1 on the first beat}
  {clk_core}            {core clock, 120.24 MHz}
  {clk_bunch}           {bunch clock, 40.08 MHz}
  {rst_n}               {chip reset, active low}
  {spi_sck}             {SPI clock}
  {spi_cs_n}            {SPI chip select, active low}
  {spi_mosi}            {SPI data in}
  {spi_miso}            {SPI data out}
  {tck}                 {TAP clock, 10 MHz}
  {tms}                 {TAP mode select}
  {tdi}                 {TAP data in}
  {tdo}                 {TAP data out, driven in Shift-IR and Shift-DR}
  {test_mode}           {held at 0}
  {scan_en}             {held at 0}
}
set test_functions {
  {rst_n}               {reset of every register, synchronizers bypassed}
  {test_mode}           {1 in scan shift and capture}
  {scan_en}             {1 while the chains shift, opens every clock gate}
}
set supplies {
  VDD    {core supply, 1.2 V}
  VSS    {core ground}
  IOVDD  {pad supply, 3.3 V}
  IOVSS  {pad ground}
}

# Return the function of a port from a table of patterns, or an empty string
proc lookup {table port} {
  foreach {pattern text} $table {
    if {[regexp "^$pattern\$" $port]} {
      return [regsub "^$pattern\$" $port $text]
    }
  }
  return ""
}

# Return whether an instance only buffers or delays its input
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name]}]
}

# Return the instance that drives a net, looking back through buffers
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the scan data pins that a net reaches, looking forward through buffers
proc scan_heads {net} {
  set heads {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend heads $iterm
        } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $heads
}

puts "pad_list: reading $database"
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $micron}]
set die_y [expr {[$die yMax] / $micron}]

# Find each pad's bond pad, side and centre
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [string match sg13g2_Corner* [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    fail "pad [$inst getName] has no bond pad"
    continue
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set distances [list [list south $y] [list east [expr {$die_x - $x}]] [list north [expr {$die_y - $y}]] [list west $x]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]

  # Order counter-clockwise from the south-west corner
  switch $side {
    south { set key [list 0 $x] }
    east  { set key [list 1 $y] }
    north { set key [list 2 [expr {-$x}]] }
    west  { set key [list 3 [expr {-$y}]] }
  }
  lappend pads [list {*}$key $inst $side $x $y]
}
set pads [lsort -real -index 1 $pads]
set pads [lsort -integer -index 0 $pads]
puts "pad_list: [llength $pads] pads on a die of $die_x by $die_y um"
if {[llength $pads] != 74} {
  fail "[llength $pads] pads, the specification has 74"
}

# Sides and directions from the pad table of the interface page
set file [open $interface]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -exact $lines Pads]
if {$start < 0} {
  error "no section Pads in $interface"
}
set end [lsearch -start [expr {$start + 2}] -regexp $lines {^-+$}]
array set stated {}
for {set index $start} {$index < $end} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^   \* - (``.*)$} $line -> names]} {
    continue
  }
  set side [string trim [string range [lindex $lines [expr {$index + 1}]] 7 end]]
  set direction [string trim [string range [lindex $lines [expr {$index + 2}]] 7 end]]
  foreach name [regexp -all -inline {``[^`]+``} $names] {
    set name [string trim $name `]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set stated($bus\[$bit\]) [list $side $direction]
      }
    } else {
      set stated($name) [list $side $direction]
    }
  }
}
puts "pad_list: [array size stated] ports in the pad table of $interface"

# Scan chains from the flow's settings, with the clock of each chain's last register
array set test {}
for {set chain 0} {$chain < [llength $scan(in)]} {incr chain} {
  set port_in [lindex $scan(in) $chain]
  set port_out [lindex $scan(out) $chain]
  set mux [$block findInst scan_out_mux_$chain]
  if {$mux eq "NULL"} {
    fail "no scan output multiplexer for chain $chain"
    continue
  }
  if {[[[output_pad $port_out] findITerm c2p] getNet] ne [[$mux findITerm X] getNet]} {
    fail "chain $chain does not end on $port_out"
  }
  set tail [driver_through_buffers [[$mux findITerm A1] getNet]]
  set clock [expr {$tail eq "" ? "" : [clock_root $tail]}]
  if {$clock eq ""} {
    fail "chain $chain ends on no clocked register"
  }
  if {![llength [scan_heads [pad_core_net $port_in]]]} {
    fail "chain $chain does not start at $port_in"
  }
  set test($port_in) "scan in, chain $chain ($clock)"
  set test($port_out) "scan out, chain $chain ($clock)"
  lappend chains($clock) $chain
}
foreach clock [array names chains] {
  set numbers [lsort -integer $chains($clock)]
  if {[llength $numbers] == 1} {
    set test($clock) "clock of chain $numbers"
  } elseif {[llength $numbers] == 2} {
    set test($clock) "clock of chains [join $numbers { and }]"
  } elseif {[lindex $numbers end] - [lindex $numbers 0] + 1 == [llength $numbers]} {
    set test($clock) "clock of chains [lindex $numbers 0] to [lindex $numbers end]"
  } else {
    set test($clock) "clock of chains [join $numbers {, }]"
  }
}

# Collect the rows
set rows {}
set number 0
set order_on_side 0
set previous_side ""
foreach pad $pads {
  lassign $pad group key inst side x y
  incr number
  if {$side ne $previous_side} {
    set order_on_side 0
    set previous_side $side
  }
  incr order_on_side
  set cell [[$inst getMaster] getName]

  # Supply nets of the pad cell, and the port on its pad pin
  set rails {}
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      lappend rails [$net getName]
    } elseif {[[$iterm getMTerm] getName] eq "pad"} {
      set port [$net getName]
    }
  }
  set rails [lsort -unique $rails]
  if {$rails ne {IOVDD IOVSS VDD VSS}} {
    fail "$cell [$inst getName] connects to $rails"
  }

  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    # A supply pad carries one of the four rails on its bond pad
    set net [[[$block findInst IO_BOND_[$inst getName]] findITerm pad] getNet]
    set port [$net getName]
    set direction [expr {[$net getSigType] eq "GROUND" ? "ground" : "supply"}]
    set function [dict get $supplies $port]
    set test_function "as in operation"
    set supply $port
  } else {
    set bterm [$block findBTerm $port]
    set seen($port) 1
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    if {[$inst findITerm c2p_en] ne "NULL"} {
      set direction "$direction, tri-state"
    }
    set function [lookup $functions $port]
    if {$function eq ""} {
      fail "no function for port $port"
    }
    if {[info exists test($port)]} {
      set test_function $test($port)
    } else {
      set test_function [lookup $test_functions $port]
      if {$test_function eq ""} {
        set test_function "as in operation"
      }
    }
    set supply "IOVDD, VDD"
    if {![info exists stated($port)]} {
      fail "$port is not in the pad table of $interface"
    } elseif {[lindex $stated($port) 0] ne $side || [lindex $stated($port) 1] ne $direction} {
      fail "$port is on the $side side with direction $direction, but $interface gives [join $stated($port) {, }]"
    }
    if {$direction eq "in" && $cell ne "sg13g2_IOPadIn"} {
      fail "input $port uses $cell"
    }
  }
  lappend rows [list $number $side $order_on_side [format %.1f $x] [format %.1f $y] $cell $port $direction $function $test_function $supply]
}
foreach port [lsort [array names stated]] {
  if {![info exists seen($port)]} {
    fail "$port of the pad table in $interface has no pad"
  }
}

if {$failed} {
  puts "pad_list: FAIL, $failed problems, $output not written"
  exit 1
}

# Write the page
set file [open $output w]
puts $file ".. Generated by scripts/pad_list.tcl from $database with"
puts $file "   make pads BUILD_DIR=[file dirname $database]"
puts $file "   Edit the script, not this file."
puts $file ""
puts $file "Lazurite-CTC pad list"
puts $file "====================="
puts $file ""
puts $file "The chip has [llength $rows] pads, numbered counter-clockwise from the south-west corner: the"
puts $file "south side from west to east, the east side from south to north, the north side from east to"
puts $file "west and the west side from north to south. Centres are those of the bond pads, in um from the"
puts $file "lower-left corner of the [format %.0f $die_x] um square die. Every pad cell connects to all four"
puts $file "rails of the pad ring. Signal pads drive the board from IOVDD and the core from VDD."
puts $file "The interface page gives the timing and protocol of each port."
puts $file ""
puts $file "This page is generated from the final database by ``scripts/pad_list.tcl``"
puts $file "(``make pads``), which also checks each pad's side and direction against the interface page."
if {$release ne ""} {
  puts $file "This list was made from the final database of $release."
}
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
set header {No. Side Order {x (um)} {y (um)} {Pad cell} {Port or supply} Direction {In operation} {In test mode} Supply}
foreach row [linsert $rows 0 $header] {
  set prefix "   * - "
  set column 0
  foreach value $row {
    if {$row ne $header && $column in {5 6}} {
      set value "``$value``"
    }
    puts $file "$prefix$value"
    set prefix "     - "
    incr column
  }
}
close $file
puts "pad_list: wrote [llength $rows] pads to $output"
