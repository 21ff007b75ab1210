# Channel-mask ECO on the release 1.1 chip, first stage: the patch, placed, with the wires of
# every net that it changes stripped. eco1_route.tcl routes those nets alone and
# eco1_finish.tcl fills and writes the final views.

source eco/scripts/eco1_setup.tcl
source eco/scripts/eco1_access.tcl

read_db $start/final.odb
eco1_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the electrical misses of release 1.1 in these views, to compare with the ECO's
estimate_parasitics -placement
read_routes $start/eco.spef
puts "eco1: release 1.1 has [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations in these views"

# Take out the fill, which is placed again at the end
remove_fillers
puts "eco1: [llength [$block getInsts]] instances in release 1.1 without fill"

# Note each net's pins and each cell's master and place, to find what the ECO changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set cells([$inst getName]) "[[$inst getMaster] getName] [$inst getLocation]"
  set status([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Find the frozen netlist's registers and gates by name. The database keeps a bracket of a
# flattened name escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc frozen_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in release 1.1"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[frozen_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $name/$pin is on no net"
  }
  return $net
}

# A gate and the copies that the clock tree made of it for each band
proc gate_copies {name} {
  set name [db_name $name]
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getName]
    if {$other eq $name || [string first "${name}_" $other] == 0} {
      lappend copies $inst
    }
  }
  if {[llength $copies] == 0} {
    error "eco1: no gate $name in release 1.1"
  }
  return $copies
}

# Bind each input of the patch to the frozen net it reads, and each output to the pins that
# it drives in place of their present net. The present net of a changed pin is the patch's
# input of the same name, so the patch adds to the frozen cone and copies none of it.
proc bind_input {port net {group ""}} {
  global bound
  set bound($port,$group) $net
}

proc bind_output {port iterms} {
  global bound sinks
  set nets {}
  foreach iterm $iterms {
    lappend nets [[$iterm getNet] getName]
  }
  if {[llength [lsort -unique $nets]] != 1} {
    error "eco1: the pins of patch output $port are on several nets: $nets"
  }
  set sinks($port) $iterms
  return [[lindex $iterms 0] getNet]
}

proc gate_pins {name} {
  lmap inst [gate_copies $name] {$inst findITerm GATE}
}

for {set k 0} {$k < 4} {incr k} {
  set rx u_core.u_tdc_rx$k
  set free_gate [frozen_inst $rx.u_free_bunch_gate.u_cell]
  # The mask gates take the clock of the port's always-open gate, beside that gate. Below it
  # they came 0.8 ns late at the slow corner, with 0.42 ns to the skew limit (ECO trial run 42).
  bind_input free_clk_bunch\[$k\] [[$free_gate findITerm CLK] getNet]
  bind_input rst_bunch_n\[$k\] [pin_net "$rx.pad_frame\$_DFF_PN0_" RESET_B]
  bind_input scan_en [[$free_gate findITerm SCE] getNet] port$k
  for {set bit 0} {$bit < 5} {incr bit} {
    bind_input channel\[[expr {5 * $k + $bit}]\] [pin_net "$rx.entry\[[expr {17 + $bit}]\]\$_DFF_PN0_" Q]
  }
  for {set entry 0} {$entry < 8} {incr entry} {
    set index [expr {8 * $k + $entry}]
    bind_input entry_enable\[$index\] [bind_output entry_gate\[$index\] [gate_pins "$rx.g_entry\[$entry\].u_entry_gate.u_cell"]]
  }
  foreach {gate input output} {u_write_ptr_gate write_ptr_enable write_ptr_gate
                               u_overflow_gate overflow_enable overflow_gate
                               u_skew_gate skew_enable skew_gate} {
    bind_input $input\[$k\] [bind_output $output\[$k\] [gate_pins $rx.$gate.u_cell]]
  }
}
bind_input clear_bunch [pin_net "u_core.clear_bunch\$_DFF_PN0_" Q]
bind_input count_reset_bunch [pin_net "u_core.count_reset_bunch\$_DFF_PN0_" Q]

# The SPI frame register holds write data in bits 15:0 and the address in bits 23:16. Synthesis
# named its flops after the nets that they drive: bits 6:0 after the read address, whose bit 0
# is the MOSI synchronizer.
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit < 7} {
    set flop "u_core.spi_read_address\[[expr {$bit + 1}]\]\$_DFF_PN0_"
  } else {
    set flop "u_core.spi_write_data\[$bit\]\$_DFF_PN0_"
  }
  bind_input write_data\[$bit\] [pin_net $flop Q]
}
for {set bit 0} {$bit < 8} {incr bit} {
  bind_input address\[$bit\] [pin_net "u_core.spi_address\[$bit\]\$_DFF_PN0_" Q]
  if {$bit == 0} {
    bind_input read_address\[0\] [pin_net "u_core.u_spi.mosi\$_DFF_PN0_" Q]
  } else {
    bind_input read_address\[$bit\] [pin_net "u_core.spi_read_address\[$bit\]\$_DFF_PN0_" Q]
  }
}
bind_input write_strobe [pin_net "u_core.spi_write_strobe\$_DFF_PN0_" Q]
bind_input run [pin_net "u_core.u_regs.run\$_DFFE_PN0P_" Q]
bind_input sck [pin_net "u_core.u_spi.sck\$_DFF_PN0_" Q]
bind_input sck_last [pin_net "u_core.u_spi.sck_last\$_DFF_PN0_" Q]
# The kit's flops have no set, so synthesis keeps a register whose reset value is 1 inverted:
# the chip-select synchronizer's last stage holds 1 while the SPI slave is selected.
bind_input selected [pin_net "u_core.u_spi.cs_n\$_DFF_PN1_" Q]
for {set bit 0} {$bit < 6} {incr bit} {
  bind_input edges\[$bit\] [pin_net "u_core.u_spi.edges\[$bit\]\$_DFFE_PN0P_" Q]
}
bind_input frame_type\[0\] [pin_net "u_core.spi_write_data\[13\]\$_DFF_PN0_" Q]
bind_input frame_type\[1\] [pin_net "u_core.spi_write_data\[14\]\$_DFF_PN0_" Q]
bind_input ctrl_enable [bind_output ctrl_gate [gate_pins u_core.u_regs.u_ctrl_gate.u_cell]]
for {set bit 0} {$bit < 15} {incr bit} {
  set flop [frozen_inst "u_core.u_spi.data_out\[$bit\]\$_DFF_PN0_"]
  bind_input data_out_next\[$bit\] [bind_output data_out_d\[$bit\] [list [$flop findITerm D]]]
}
set flop [frozen_inst "core_spi_miso\$_DFFE_PN0P_"]
bind_input miso_next [bind_output miso_d [list [$flop findITerm D]]]

# Check that every port of the patch is bound
source $eco_dir/patch_cells.tcl
foreach entry $patch(ports) {
  lassign $entry port direction
  if {$direction eq "input" && [array names bound -exact $port,] eq "" && [array names bound -glob "$port,port*"] eq ""} {
    error "eco1: patch input $port is bound to no net"
  }
  if {$direction eq "output" && ![info exists sinks($port)]} {
    error "eco1: patch output $port drives no pin"
  }
}

# Build the patch. Its flops are the scan flops that scan replacement would give them.
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set db [ord::get_db]
set new_insts {}
proc patch_net {name group} {
  global bound sinks block
  if {[string match port:* $name]} {
    set port [string range $name 5 end]
    if {[info exists bound($port,$group)]} {
      return $bound($port,$group)
    }
    if {[info exists bound($port,)]} {
      return $bound($port,)
    }
    set name eco1_$port
  }
  set name [db_name $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

foreach entry $patch(cells) {
  lassign $entry name cell group connections
  if {[info exists scan_twin($cell)]} {
    set cell $scan_twin($cell)
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco1: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  set group_of([$inst getName]) $group
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [patch_net $net_name $group]
  }
}

# Move each changed pin onto the patch's output
foreach port [array names sinks] {
  set net [patch_net port:$port ""]
  foreach iterm $sinks($port) {
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
puts "eco1: [llength $new_insts] patch cells built, [array size sinks] frozen pins moved onto them"

# Place each new cell where its nets pull it. A frozen pin holds its place, while a new cell
# starts at the middle of its group's frozen pins and moves to the mean of its nets' other
# pins. Nets with more than 40 pins (resets, scan enable, write data) do not pull.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $new_insts {
  set name [$inst getName]
  set group $group_of($name)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {[info exists cells($other_name)] && [llength [$net getITerms]] <= 40} {
        lappend anchors($group) [inst_center [$other getInst]]
      }
    }
  }
}
foreach group [array names anchors] {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $anchors($group) {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $anchors($group)]
  set middle($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "eco1: group %s starts at %.1f %.1f um, from %d frozen pins" $group \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}
foreach inst $new_insts {
  set position([$inst getName]) $middle($group_of([$inst getName]))
}

# Place each mask gate beside the port's always-open gate and its sixteen flops in the free
# sites nearest to it, so that the new clock branches stay short. The rows round the gates are
# full, and the detailed placer scattered flops started at a gate over 150 um (ECO trial run
# 42: 0.55 to 0.80 ns from the gate's clock to the flops at the slow corner). The gaps
# between the frozen cells of each row are listed, and each cell takes the gap nearest to
# its target.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_of([[$row getBBox] yMin]) $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]

proc note_taken_sites {} {
  global row_of taken row_height row_base
  foreach row_y [array names row_of] {
    set taken($row_y) {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      set row_y [expr {$row_base + $index * $row_height}]
      if {[info exists taken($row_y)]} {
        lappend taken($row_y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}
note_taken_sites

proc place_in_gap {inst x y reach} {
  global row_of taken site_width
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  foreach row_y [array names row_of] {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set row $row_of($row_y)
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set edges [lsort -integer -index 0 $taken($row_y)]
    set start [$box xMin]
    foreach interval [concat $edges [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval low high
      if {$low - $start >= $width} {
        set wanted [expr {min(max($x - $width / 2, $start), $low - $width)}]
        set wanted [expr {$origin + (($wanted - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$wanted + $width <= $low && $wanted >= $start} {
          set cost [expr {abs($wanted + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $wanted $row_y $row]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  if {$best eq ""} {
    error "eco1: no free site within reach for [$inst getName]"
  }
  lassign $best left bottom row
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  lappend taken($bottom) [list $left [expr {$left + $width}]]
  return [inst_center $inst]
}

set gap_reach [expr {150 * $dbu}]
foreach inst $new_insts {
  if {![regexp {u_tdc_rx(\d)\.g_mask} [$inst getName] -> k]} {
    continue
  }
  lassign [inst_center [frozen_inst u_core.u_tdc_rx$k.u_free_bunch_gate.u_cell]] x y
  set flops {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  lassign [place_in_gap $inst $x $y $gap_reach] gx gy
  set pinned([$inst getName]) 1
  set far 0
  foreach flop $flops {
    lassign [place_in_gap $flop $gx $gy $gap_reach] fx fy
    set pinned([$flop getName]) 1
    set far [expr {max($far, abs($fx - $gx) + abs($fy - $gy))}]
  }
  puts [format "eco1: mask gate %s %.0f um from the always-open gate, its %d flops within %.0f um of it" \
    [$inst getName] [expr {(abs($gx - $x) + abs($gy - $y)) / $dbu}] [llength $flops] [expr {$far / $dbu}]]
}
foreach inst $new_insts {
  if {[info exists pinned([$inst getName])]} {
    set position([$inst getName]) [inst_center $inst]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[info exists pinned($name)]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[info exists position($other_name)]} {
          lassign $position($other_name) x y
        } else {
          lassign [inst_center [$other getInst]] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set position($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {[info exists pinned([$inst getName])]} {
    continue
  }
  lassign $position([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only: every frozen cell is locked around the placer
proc legalize_new {} {
  global cells status place
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[info exists cells([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement -max_displacement $place(eco_displacement_um)
  foreach inst $kept {
    $inst setPlacementStatus $status([$inst getName])
  }
}
set place(eco_displacement_um) 400
legalize_new

# Hang at most eight flops on each new gate's clock, the kit's fanout limit, behind leaf
# buffers at their middle
# Estimate again before the buffer insertion, since the patch changed the netlist after
# release 1.1's wires were read (EST-0104, inconsistent parasitics state)
estimate_parasitics -placement
set leaf_buffers 0
set leaf_buffer sg13g2_buf_4
set gates 0
foreach inst $new_insts {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    $net setSigType CLOCK
    incr leaf_buffers [build_clock_tree $net 8 $leaf_buffer eco1_leaf_$gates]
    incr gates
  }
}
note_taken_sites
foreach inst [$block getInsts] {
  if {[string match eco1_leaf_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    lassign [inst_center $gate] x y
    place_in_gap $inst $x $y $gap_reach
  }
}
puts "eco1: $leaf_buffers clock leaf buffers below the mask gates, beside their gates"
legalize_new

# Return the scan inputs that a net reaches directly or through repair buffers and inverters
proc scan_loads {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {$pin eq "A" && $depth < 64 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Follow a scan chain from its scan-in pad to its output multiplexer
proc chain_flops {port} {
  set flops {}
  set net [pad_core_net $port]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return $flops
    }
    if {[llength $loads] > 1} {
      error "eco1: scan chain from $port forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    if {[llength $flops] > 100000} {
      error "eco1: scan chain from $port does not end"
    }
    set net [[$flop findITerm Q] getNet]
  }
}

# Put each port's mask flops into one of the two clk_bunch chains, two ports to a chain so
# that the chains stay balanced, after the chain flop nearest to them whose output feeds the
# next scan input directly
set bunch_chains {}
for {set chain 0} {$chain < $scan(chains,clk_core) + $scan(chains,clk_bunch)} {incr chain} {
  set port [lindex $scan(in) $chain]
  set members [chain_flops $port]
  set root [clock_root [lindex $members 0]]
  puts "eco1: scan chain $chain from $port on $root, [llength $members] flops"
  if {$root eq "clk_bunch"} {
    lappend bunch_chains $chain
    set chain_members($chain) $members
  }
}
if {[llength $bunch_chains] != 2} {
  error "eco1: [llength $bunch_chains] scan chains on clk_bunch, where two were stitched"
}

proc mask_flops {group} {
  global new_insts group_of
  set found {}
  foreach inst $new_insts {
    if {$group_of([$inst getName]) eq $group && [$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc link_after {chain x y} {
  global chain_members
  set best ""
  set best_distance 0
  foreach flop $chain_members($chain) {
    set direct 0
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        incr direct
      }
    }
    if {$direct != 1} {
      continue
    }
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set groups {port0 port1 port2 port3}
set best_cost ""
foreach pair {{0 1} {0 2} {0 3} {1 2} {1 3} {2 3}} {
  set cost 0
  foreach group $groups index {0 1 2 3} {
    set chain [lindex $bunch_chains [expr {$index in $pair ? 0 : 1}]]
    lassign $middle($group) x y
    lassign [inst_center [link_after $chain $x $y]] fx fy
    set cost [expr {$cost + abs($fx - $x) + abs($fy - $y)}]
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set best_pair $pair
  }
}
set scan_enable_net [[[lindex $chain_members([lindex $bunch_chains 0]) 0] findITerm SCE] getNet]
foreach group $groups index {0 1 2 3} {
  set chain [lindex $bunch_chains [expr {$index in $best_pair ? 0 : 1}]]
  set flops [mask_flops $group]
  lassign $middle($group) x y
  set link [link_after $chain $x $y]
  set link_net [[$link findITerm Q] getNet]
  set next_scan ""
  foreach iterm [$link_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next_scan $iterm
    }
  }

  # order the flops from the link onwards, each to the nearest one left
  lassign [inst_center $link] px py
  set ordered {}
  while {[llength $flops] > 0} {
    set best_index 0
    set best_distance ""
    foreach flop $flops index [lsearch -all $flops *] {
      lassign [inst_center $flop] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
    }
    set flop [lindex $flops $best_index]
    lappend ordered $flop
    lassign [inst_center $flop] px py
    set flops [lreplace $flops $best_index $best_index]
  }

  # splice them in
  set previous $link_net
  set enable_net [[$link findITerm SCE] getNet]
  foreach flop $ordered {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable_net
    set previous [[$flop findITerm Q] getNet]
  }
  $next_scan disconnect
  $next_scan connect $previous
  puts "eco1: $group's [llength $ordered] mask flops join scan chain $chain after [$link getName]"
}
for {set chain 0} {$chain < $scan(chains,clk_core) + $scan(chains,clk_bunch)} {incr chain} {
  puts "eco1: scan chain $chain now [llength [chain_flops [lindex $scan(in) $chain]]] flops"
}

# Note which nets the patch changed
proc changed_nets {} {
  global pins cells
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set moved [expr {![info exists pins($name)] || $pins($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![info exists cells($cell)] || $cells($cell) ne "[[$inst getMaster] getName] [$inst getLocation]"} {
        set moved 1
      }
    }
    if {$moved} {
      lappend changed $net
    }
  }
  return $changed
}

# Time the frozen nets on release 1.1's extracted wires and the changed ones by estimate
proc time_changed_nets {} {
  global start
  estimate_parasitics -placement
  read_routes $start/eco.spef
  set count 0
  foreach net [changed_nets] {
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr count
  }
  puts "eco1: $count changed nets timed by estimate, the others on their extracted wires"
}
time_changed_nets

# Keep every changed net within the kit's fanout limit of 8. The new loads of a net are put
# behind buffers at their middle, eight at most to a buffer, level by level, while the
# frozen loads stay where they are. The resizer's own repair stops on the locked frozen cells
# (RSZ-3006, a buffer before the loads of a frozen register's output).
proc net_loads_split {net} {
  global cells
  set frozen {}
  set movable {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set load [list [$box xCenter] [$box yCenter] $iterm]
    if {[info exists cells([[$iterm getInst] getName])]} {
      lappend frozen $load
    } else {
      lappend movable $load
    }
  }
  return [list $frozen $movable]
}

# A net that already drives the limit in frozen loads also hands the frozen loads nearest to
# its new ones to the new buffers, so that the buffers find room on it.
# Split loads by place into as few groups as the limit allows, of nearly equal size
proc split_evenly {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_evenly [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_evenly [lrange $sorted $first end] $size]]
}

# A buffer on a net that a frozen cell drives stands beside that cell, so that the frozen
# net gains no wire; any other stands at the middle of its loads.
proc limit_fanout {net limit buffer prefix} {
  global dbu cells
  set count 0
  set beside ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [info exists cells([[$iterm getInst] getName])]} {
      set beside [inst_center [$iterm getInst]]
    }
  }
  while {1} {
    lassign [net_loads_split $net] frozen movable
    set loads [expr {[llength $frozen] + [llength $movable]}]
    if {$loads <= $limit} {
      return $count
    }
    set groups [expr {([llength $movable] + $limit - 1) / $limit}]
    set spare [expr {$limit - [llength $frozen]}]
    if {$spare < $groups} {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $movable {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set x [expr {$sum_x / [llength $movable]}]
      set y [expr {$sum_y / [llength $movable]}]
      set by_distance [lsort -real -index 0 [lmap load $frozen {list [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] $load}]]
      set handed [expr {min([llength $frozen], $groups - $spare + 1)}]
      foreach entry [lrange $by_distance 0 [expr {$handed - 1}]] {
        lappend movable [lindex $entry 1]
      }
      puts "eco1: net [$net getName] drives [llength $frozen] frozen loads, $handed of them join its [expr {[llength $movable] - $handed}] new loads behind buffers"
    }
    foreach group [split_evenly $movable $limit] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load x y iterm
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      incr count
      if {$beside ne ""} {
        lassign $beside x y
      } else {
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
      }
      insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name ${prefix}_$count \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}

set fanout_buffer sg13g2_buf_4
set fanout_buffers 0
set net_index 0
foreach net [changed_nets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  incr net_index
  incr fanout_buffers [limit_fanout $net 8 $fanout_buffer eco1_fanout_$net_index]
}
puts "eco1: $fanout_buffers buffers keep the changed nets within a fanout of 8"
legalize_new
time_changed_nets

# Repair hold on the changed nets only, with every frozen cell and unchanged net kept. The mask
# flops are clocked below a new gate and a leaf buffer, later than the SPI frame register that
# feeds them their data.
set kept_nets {}
set kept_insts {}
set changed [changed_nets]
foreach net $changed {
  set is_changed([$net getName]) 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists is_changed([$net getName])]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[info exists cells([$inst getName])]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
puts "eco1: [llength $changed] changed nets open to hold repair, [llength $kept_nets] nets and [llength $kept_insts] cells kept"
report_worst_slack -min
repair_timing -hold -hold_margin $eco(hold_margin_ns) -max_buffer_percent $cts(hold_buffer_percent)
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
legalize_new
time_changed_nets
report_worst_slack -max
report_worst_slack -min
report_clock_arrivals eco1_placed
report_latest_clock_path eco1_placed clk_bunch

# Move each new cell whose pins release 1.1's wires cover to the nearest free sites where
# they can be reached (eco1_access.tcl), within 30 um so that a mask flop stays near its gate
set access_reach [expr {30 * $dbu}]
proc repair_access {} {
  global cells access_reach dbu
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists cells([$inst getName])]} {
      lappend new $inst
    }
  }
  eco_access::note_held_metal2 [changed_nets]
  note_taken_sites
  lassign [eco_access::repair $new $access_reach] moved far
  set left 0
  foreach inst $new {
    set box [$inst getBBox]
    if {![eco_access::cell_free $inst [$box xMin] [$box yMin] [$inst getOrient]]} {
      incr left
    }
  }
  puts [format "eco1: %d new cells moved to reachable sites, at most %.1f um; %d of %d new cells left with a covered pin" \
    $moved [expr {double($far) / $dbu}] $left [llength $new]]
}
repair_access
check_placement -verbose
time_changed_nets
report_worst_slack -max
report_worst_slack -min

# Stop here to judge a change at placement, before the routes are stripped
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  write_db $eco_dir/eco_placed.odb
  puts "eco1: placed database written, stopped before routing"
  exit
}

# Strip the wires of every changed net, which the next stage routes with all others held
set touched {}
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched [$net getName]
}
puts "eco1: [llength $touched] nets to route"
global_connect
set open [unconnected_supply_pins]
if {$open > 0} {
  error "$open supply pins are unconnected"
}
write_db $eco_dir/eco_stripped.odb
write_def $eco_dir/eco_stripped.def

# The changed nets, and release 1.1's cells with their masters and places, for the next stages
set file [open $eco_dir/eco_changed_nets.txt w]
puts $file [join $touched \n]
close $file
set file [open $eco_dir/eco_start_cells.txt w]
foreach name [lsort [array names cells]] {
  puts $file "$name $cells($name)"
}
close $file
puts "eco1: stripped database written"
