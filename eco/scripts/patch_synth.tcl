# Channel-mask patch synthesis

yosys -import
source flow/scripts/settings.tcl
set eco_dir $::env(ECO_DIR)

# Read the cells as black boxes and the patch
foreach lib $kit(lib,slow) {
  if {![string match *sg13g2_io_* $lib]} {
    read_liberty -lib $lib
  }
}
read_slang --keep-hierarchy --top ctc_mask_patch eco/mask_patch.sv
hierarchy -check -top ctc_mask_patch

# Map each module on its own, so that a cell's name keeps the instance it serves
synth -top ctc_mask_patch -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*
set dont_use {}
foreach cell $synth(dont_use) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $kit(cell_lib) {*}$dont_use
opt
# Map for area. The patch is in the bunch domain, where a gate's delay is a
# small part of the 24.95 ns period, and fewer cells mean fewer nets to route.
abc -liberty $kit(cell_lib) {*}$dont_use -script "+strash;dch;amap;topo"
opt_clean -purge
hilomap -hicell {*}$synth(tie_hi) -locell {*}$synth(tie_lo)

# Flatten last, which prefixes each cell with its instance
flatten
splitnets -ports
opt_clean -purge
tee -o $eco_dir/patch_check.txt check -assert -mapped
tee -o $eco_dir/patch_stat.txt stat -liberty $kit(cell_lib)
write_json $eco_dir/patch.json
write_verilog -noattr -noexpr $eco_dir/patch.v
