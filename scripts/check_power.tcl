# Power of the chip at the typical corner for each workload, and its clock gating

set database $::env(CHECK_DB)
set activity_dir $::env(CHECK_ACTIVITY)
set scope power_dump_tb/bench/dut
set workloads {idle quarter_load full_load}
set sdc_file constraints/ctc_func.sdc

set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
puts "check_power: reading $database"
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
# The pad ring's corner and filler cells, which no corner view holds (scripts/io_ring_lib.py)
if {![info exists ::env(CHECK_IO_RING_LIB)] || ![file exists $::env(CHECK_IO_RING_LIB)]} {
  puts "check_power: FAIL the pad ring's Liberty (CHECK_IO_RING_LIB) does not exist"
  exit 1
}
read_liberty $::env(CHECK_IO_RING_LIB)
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# Group the instances: standard cells, macros, pads
set block [ord::get_db_block]
set cells {}
set macros {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  } elseif {[$master isPad]} {
    lappend pads [$inst getName]
  } elseif {[$master isCore]} {
    lappend cells [$inst getName]
  }
}
puts "check_power: [llength $cells] standard cells, [llength $macros] macros, [llength $pads] pads"

# Count the flops whose clock comes from a clock gate that can close, through buffers, inverters
# and delay cells
set flops 0
set gated 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }

  # Spare flops have their clocks tied and count apart
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [[$driver getMaster] getName]
    # An always-open gate, with its enable tied high, stops nothing: look above it
    if {$name eq "sg13g2_slgcp_1"} {
      set enable [[$driver findITerm GATE] getNet]
      set tied 0
      for {set hops 0} {$hops < 8 && $enable ne "NULL"} {incr hops} {
        set source ""
        foreach iterm [$enable getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
          }
        }
        if {$source eq ""} {
          break
        }
        set source_master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $source_master]} {
          set tied 1
          break
        }
        if {![string match sg13g2_buf* $source_master]} {
          break
        }
        set enable [[$source findITerm A] getNet]
      }
      if {!$tied} {
        incr gated
        break
      }
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![string match sg13g2_buf* $name] && ![string match sg13g2_inv* $name] && ![string match sg13g2_dly* $name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set gated_pct [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "check_power: %d of %d flops behind a clock gate (%.1f %%), %d spare flops with tied clocks left out" \
  $gated $flops $gated_pct $spare_flops]

# Constraints and parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    foreach load [[[[$iterm getInst] findITerm p2c] getNet] getITerms] {
      if {[string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
        set tree 1
      }
    }
  }
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform/setRC.tcl

# Read the SPEF that the caller names for a routed database, else extract or estimate
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef_file ne ""} {
  if {!$routed} {
    puts "check_power: FAIL $spef_file given for a database without routed wires"
    exit 1
  }
  puts "check_power: reading parasitics from $spef_file"
  read_spef $spef_file
} elseif {$routed} {
  puts "check_power: extracting parasitics from the routed wires"
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
  puts "check_power: estimating parasitics from placement (no routed wires)"
  estimate_parasitics -placement
}

foreach workload $workloads {
  set file $activity_dir/$workload.bench.saif
  if {![file exists $file]} {
    puts "check_power: FAIL no activity file $file"
    exit 1
  }
  puts "check_power: reading $file"
  read_saif -scope $scope $file
  report_activity_annotation

  # Refuse activity that misses the netlist, which would leave the default activity in place
  set annotated 0
  set outputs [get_pins -hierarchical {*/Q */X */Y}]
  foreach pin $outputs {
    if {[lindex [get_property $pin activity] 2] ni {propagated default unknown constant}} {
      incr annotated
    }
  }
  set share [expr {100.0 * $annotated / max(1, [llength $outputs])}]
  puts [format "check_power: %s activity on %d of %d cell outputs (%.1f %%)" $workload $annotated [llength $outputs] $share]
  if {$share < 90.0} {
    puts "check_power: FAIL the activity in $file does not match the netlist"
    exit 1
  }

  # Sum each group and write the power of every instance for the breakdown by unit and kind
  set scene [sta::cmd_scene]
  set handle [open $activity_dir/$workload.instances.txt w]
  foreach group {cells macros pads} {
    set total 0.0
    foreach name [set $group] {
      set inst [sta::find_instance $name]
      if {$inst eq "NULL"} {
        continue
      }
      set value [expr {1000.0 * [lindex [sta::instance_power $inst $scene] 3]}]
      set total [expr {$total + $value}]
      puts $handle "$name $value"
    }
    set power($workload,$group) $total
  }
  close $handle
  report_power
  puts [format "check_power: %-12s cells %8.3f mW  macros %8.3f mW (estimate)  pads %8.3f mW" $workload \
    $power($workload,cells) $power($workload,macros) $power($workload,pads)]
}

# Write the figures for the limits
set handle [open $activity_dir/power.txt w]
foreach workload $workloads {
  puts $handle "$workload $power($workload,cells) $power($workload,macros) $power($workload,pads)"
}
puts $handle "gated $gated $flops"
close $handle
puts "check_power: figures in $activity_dir/power.txt"
