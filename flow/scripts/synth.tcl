# Synthesis

yosys -import
source flow/scripts/settings.tcl
set build $design(build)
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}

# Read cells, macros and pads as black boxes
# The pads come from the kit's Verilog, since its Liberty lacks the corner cell.
read_verilog -lib $kit(io_verilog)
foreach lib $kit(lib,slow) {
  if {![string match *sg13g2_io_* $lib]} {
    read_liberty -lib $lib
  }
}

# Read the design
set sources [lsort [glob $rtl_dir/*.sv]]
puts "synth: reading [llength $sources] files from $rtl_dir"
read_slang --top $design(top) -G CLUSTERS_PER_CROSSING=$design(clusters_per_crossing) {*}$sources
hierarchy -check -top $design(top)

# Keep every pad and corner, including supply pads that drive nothing
setattr -set keep 1 t:sg13g2_IOPad* t:sg13g2_Corner

# Elaborate and optimise the flat design
synth -flatten -top $design(top) -noabc
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops
set dont_use {}
foreach cell $synth(dont_use) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $kit(cell_lib) {*}$dont_use
opt

# Map logic for the core clock
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth(driver)"
puts $file "set_load $synth(load_ff)"
close $file
setundef -zero
abc -D $synth(period_ps) -liberty $kit(cell_lib) -constr $constraints {*}$dont_use \
  -script "+[string map {"; " ";"} $synth(abc_script)]"

# Tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -hicell {*}$synth(tie_hi) -locell {*}$synth(tie_lo)
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Check and write
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $kit(cell_lib)
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Count cells with and without buffers and ties
proc count_cells {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> count
  return $count
}
set cells [count_cells {t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_Corner %d}]
set buffers [count_cells {t:sg13g2_buf_* t:sg13g2_tie*}]
set flops [count_cells {t:sg13g2_*df*}]
set macros [count_cells {t:RM_IHPSG13_*}]
set file [open $build/reports/synth_count.txt w]
puts $file "cells $cells"
puts $file "cells_without_buffers [expr {$cells - $buffers}]"
puts $file "flops $flops"
puts $file "macros $macros"
close $file
puts "synth: $cells cells, [expr {$cells - $buffers}] without buffers and ties, $flops flops, $macros macros"
