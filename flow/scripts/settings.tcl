# Flow settings

# Design
set design(top) ctc_chip
set design(clusters_per_crossing) 2
if {[info exists ::env(CLUSTERS_PER_CROSSING)]} {
  set design(clusters_per_crossing) $::env(CLUSTERS_PER_CROSSING)
}
set design(build) build/ctc
if {[info exists ::env(BUILD_DIR)]} {
  set design(build) $::env(BUILD_DIR)
}
set design(threads) 4
if {[info exists ::env(FLOW_THREADS)]} {
  set design(threads) $::env(FLOW_THREADS)
}

# Kit
set kit(ref) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(macros) {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set kit(tech_lef) $kit(ref)/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit(lefs) [list \
  $kit(ref)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit(ref)/sg13g2_io/lef/sg13g2_io.lef \
  $kit(platform)/lef/bondpad_70x70.lef]
foreach macro $kit(macros) {
  lappend kit(lefs) $kit(ref)/sg13g2_sram/lef/$macro.lef
}

# Liberty by corner: cells, pads, macros. The standard cells' views are the platform's, which
# sign-off reads. The kit's own copies differ in their tables, and setup slack read on them
# differed from sign-off's by 0.03 to 0.14 ns on release 1.2's chip.
set kit(corners) {slow fast}
set kit(cell_views) $kit(platform)/lib
set kit(lib,slow) [list \
  $kit(cell_views)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit(ref)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set kit(lib,fast) [list \
  $kit(cell_views)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit(ref)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set kit(lib,typ) [list \
  $kit(cell_views)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit(ref)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro $kit(macros) {
  lappend kit(lib,slow) $kit(ref)/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend kit(lib,fast) $kit(ref)/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  lappend kit(lib,typ) $kit(ref)/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
set kit(cell_lib) [lindex $kit(lib,slow) 0]
# Extraction rules are nominal; sign-off scales their capacitance at the corners by these
set kit(cap_scale,slow) 1.12
set kit(cap_scale,fast) 0.88
set kit(rcx_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire resistance (ohm/um) and capacitance (fF/um) of each routing layer at the nominal corner,
# fitted to the kit's extraction of run 52's routed chip: each net's extracted resistance and
# capacitance against its routed length on each layer, by least squares over 21,074 nets longer
# than 20 um. The platform's values give Metal5 half its capacitance and every layer 1.4 to 5.8
# times its resistance, which hid the detours round the macros at global route and made the
# estimated clock trees slower than the routed ones.
set kit(layer_rc) {
  Metal2 0.434 0.130
  Metal3 0.441 0.160
  Metal4 0.436 0.167
  Metal5 0.440 0.176
}
# Signal wires before routing, at the routed mix of layers with a 20 ohm via every 75 um
set kit(signal_wire_rc) {0.70 0.160}
set kit(io_verilog) $kit(ref)/sg13g2_io/verilog/sg13g2_io.v
set kit(site) CoreSite
set kit(io_site) sg13g2_ioSite
set kit(corner_site) sg13g2_cornerSite

# Synthesis
set synth(period_ps) 8316.7
set synth(driver) sg13g2_buf_4
set synth(load_ff) 6.0
set synth(dont_use) {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}
set synth(tie_hi) {sg13g2_tiehi L_HI}
set synth(tie_lo) {sg13g2_tielo L_LO}

# Map for delay on a choice network, since the kit's default ABC script gives slow logic.
set synth(abc_script) {strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c}

# Floorplan
set floorplan(utilization) 0.52
set floorplan(die_um) 2701
set floorplan(core_um) {1937.76 1939.14}
set floorplan(utilization_tolerance) 0.03
set floorplan(min_core_um) 1610.0
set floorplan(ring_space_um) 60.0
set floorplan(pad_height_um) 180.0
set floorplan(seal_um) 140.0
set floorplan(bond_pad) bondpad_70x70
set floorplan(bond_offset) {5.0 -70.0}
set floorplan(io_fillers) {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
set floorplan(corner) sg13g2_Corner

# Pads of each side, west and east from south to north, north and south from west to east.
# The core supply pair sits in the middle and the I/O supplies between signal groups.
set floorplan(pads,west) {
  tdc0_d[0] tdc0_d[1] tdc0_d[2] tdc0_d[3] iovdd_w tdc0_d[4] tdc0_d[5] tdc0_frame
  vdd_w vss_w
  tdc1_d[0] tdc1_d[1] tdc1_d[2] iovss_w tdc1_d[3] tdc1_d[4] tdc1_d[5] tdc1_frame
}
set floorplan(pads,east) {
  tdc2_d[0] tdc2_d[1] tdc2_d[2] tdc2_d[3] iovdd_e tdc2_d[4] tdc2_d[5] tdc2_frame
  vdd_e vss_e
  tdc3_d[0] tdc3_d[1] tdc3_d[2] iovss_e tdc3_d[3] tdc3_d[4] tdc3_d[5] tdc3_frame
}
set floorplan(pads,north) {
  rec_frame rec_d[15] rec_d[14] rec_d[13] rec_d[12] iovdd_n rec_d[11] rec_d[10] rec_d[9] rec_d[8]
  vdd_n vss_n
  rec_d[7] rec_d[6] rec_d[5] rec_d[4] iovss_n rec_d[3] rec_d[2] rec_d[1] rec_d[0]
}
set floorplan(pads,south) {
  spi_miso spi_mosi spi_cs_n spi_sck iovdd_s rst_n clk_bunch
  vdd_s vss_s
  clk_core test_mode scan_en iovss_s tck tms tdi tdo
}

# Macros by unit, with place and orientation. Every macro's pins lie on its bottom edge in R0.
set floorplan(macros) {
  u_derand top_centre   R0
  u_ring1  upper_west   R0
  u_ring2  upper_east   R0
  u_ring0  lower_west   MX
  u_ring3  lower_east   MX
  u_pair0  bottom_west  MX
  u_pair1  bottom_east  MX
}

# Height left free by the macros, shared out from the south edge up:
# south band, pairing band, central channel, record band.
set floorplan(bands) {0.19 0.28 0.34 0.19}

# Keep-outs around macros: a hard halo on every edge, and a band in front of the pin
# edge at reduced density that holds the read-data flops and the hold-delay cells.
set floorplan(halo_um) 8.0
set floorplan(pin_band_um) 40.0
set floorplan(pin_band_density) 0.5

# Spare cells for metal-only changes
# A group stands at the centre of each tile of a grid over the core. The tiles that held at
# least 1,270 placed cells in run 52, against about 800 in a tile with logic, hold two
# groups side by side, a quarter tile either side of the centre. A group whose place falls
# on a macro, its halo or the band in front of its pins moves to the nearest free place in
# its tile. Tiles are named by column and row from the south-west corner.
set spare(tiles) {9 9}
set spare(dense_tiles) {4_6 5_2 1_2 7_2 4_1}
set spare(cells) {
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_inv_1 1
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_dfrbpq_1 2
  sg13g2_slgcp_1 1
}

# Every input is tied low through tie cells of the kit's fanout limit, so that the flops stay
# in reset with their clocks still. Cells go into rows of this width, one site apart.
set spare(tie) {sg13g2_tielo L_LO}
set spare(tie_fanout) 8
set spare(row_width_um) 26.0
set spare(search_step_um) 5.0

# Placed logic lies within this distance of a group's centre
set spare(reach_um) 160.0

# Scan
set scan(chains,clk_core) 6
set scan(chains,clk_bunch) 2
set scan(exclude) {*u_tap.* spare_*}
set scan(first_stage) {*.meta*}
set scan(in) {
  tdc0_d[0] tdc0_d[1] tdc1_d[0] tdc1_d[1] tdc2_d[0] tdc2_d[1] tdc3_d[0] tdc3_d[1]
}
set scan(out) {rec_d[0] rec_d[1] rec_d[2] rec_d[3] rec_d[4] rec_d[5] rec_d[6] rec_d[7]}
set scan(enable) scan_en
set scan(mode) test_mode
set scan(mux) sg13g2_mux2_1

# Power grid
# The grid is sized for 1.6 % (19 mV) of static drop at 100 mW, the upper full-load estimate,
# as the power grid run record derives. The ring's spacing stays above the 5 um of TM2.bR.
set pdn(ring_width_um) 20.0
set pdn(ring_spacing_um) 6.0
set pdn(ring_offset_um) 5.0
set pdn(rail_width_um) 0.44
set pdn(tm1_width_um) 3.0
set pdn(tm1_pitch_um) 60.0
set pdn(tm2_width_um) 3.0
set pdn(tm2_pitch_um) 60.0
set pdn(strap_offset_um) 15.0
set pdn(m5_width_um) 2.0
set pdn(m5_pitch_um) 20.0
set pdn(m5_offset_um) 5.0

# Placement
set place(density) 0.60
set place(derate) 0.05
set place(timing_driven) 1
set place(repair_setup) 1
set place(repair_passes) 10

# Nets longer than this are buffered by every repair. Routes detour around the macros, and a
# size-1 gate on a millimetre of Metal2 reached 3 ns of slew at the slow corner.
set place(max_wire_um) 400
set place(slew_margin_pct) 20

# Data slew that placement and the tree's repair allow, well below the cells' own 2.5 ns.
# Gates that drive a tenth of a picofarad at 1.5 ns of slew cost a core path over a nanosecond.
set place(max_slew_ns) 1.2
set place(cap_margin_pct) 20

# Routing
set route(signal_layers) {Metal2 Metal5}
set route(track_pitch_x) 0.48
set route(track_pitch_y) 0.42

# Clock tree
# The kit's fanout limit of 8 binds the tree, so leaf clusters hold at most 8 sinks.
set cts(clocks) {clk_core clk_bunch tck}
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_8
set cts(root_tree_buffer) sg13g2_buf_16
set cts(tree_buffer) sg13g2_buf_8
set cts(cluster_size) 8
set cts(cluster_diameter_um) 100
set cts(buffer_distance_um) 400

# Clock wires are estimated with values fitted to the extracted clock trees of runs 52 and 58:
# they carry 0.155 fF/um of the estimate's length, and their drivers see about 5 % less behind
# the via stacks at their loads. The signal nets' Metal4 value gave the trees 0.1 ns more
# insertion than routed on run 58. The vias' resistance sits at the pins, so the wire keeps
# the layers' resistance.
set cts(wire_rc) {0.436 0.148}
set cts(pad_buffer) sg13g2_buf_16
set cts(gate_buffer) sg13g2_buf_8

# The pad buffer drives one wire to a trunk buffer at the centre of the root tree, when the
# centre lies further away than this. Trunk levels above the root-tree buffers take at most
# trunk_size loads.
set cts(trunk_reach_um) 300
set cts(trunk_size) 4

# The root-tree buffers next to the gates take the smallest of these cells whose slew at every
# load stays within the build target at slow, and the trunk keeps the root-tree buffer. The
# target stays below the clock-path limit of the constraints by the growth that routed wires
# gave the slew on run 26.
set cts(build_slew_ns) 0.25
set cts(root_tree_cells) {sg13g2_buf_8 sg13g2_buf_16}

# The trees below the always-open gates switch in every cycle, so their buffers are sized the
# same way, from these cells
set cts(free_tree_cells) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(clock_inverters) {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

# Leaf buffers further than this from the centre of their registers are moved there
set cts(leaf_distance_um) 30

# Early branches are delayed until the registers of each main clock arrive within this
# window of the latest one.
set cts(balanced_clocks) {clk_core clk_bunch}
set cts(skew_window_ns) 0.25
set cts(skew_buffer) sg13g2_buf_4
set cts(skew_delay_cell) sg13g2_dlygate4sd1_1
# Always-open gates on one root-tree net share one delay chain beside the net's driver. Gates
# further than this from the driver hang on a strong buffer beside the chain, which drives the
# wire to them. On the first build with a phase copy in each ring bank, one chain served the
# gates of two banks 484 um apart: the chain's weak delay cell drove the wire between them,
# and the routed chip put those registers 1.4 ns after the rest of clk_core.
set cts(free_gate_group_um) 150
set cts(free_far_buffer) sg13g2_buf_8
set cts(tie_high) sg13g2_tiehi

# Each macro clock pin is hung on its gate ahead of the tree below it, and then delayed
# until it leads the mean register arrival of its clock by this much. The reads need no lead
# (the specification's clock plan), and a small one keeps the pins inside the skew window
# while it saves hold delay on the macro inputs.
set cts(macro_lead_ns) 0.15
set cts(macro_delay_cell) sg13g2_buf_4
set cts(macro_delay_max) 16

# Registers that capture a macro's read data within this setup slack are delayed until they
# arrive the read lead after the macro's clock pin. The group buffer and each delay cell are
# counted at their delay at slow before they are inserted.
set cts(read_lead_ns) 0.3
set cts(read_slack_margin_ns) 0.3
set cts(read_buffer_step_ns) 0.17
set cts(read_delay_step_ns) 0.24
set cts(read_delay_max) 6

# Repair after the tree
set cts(setup_margin_ns) 0.0
set cts(hold_margin_ns) 0.05
set cts(hold_buffer_percent) 5
set cts(repair_passes) 10

# Global route
# Metal2 and Metal3 carry most of the pin access, so they are kept freer than the upper layers.
set global_route(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route(clock_layers) {Metal4 Metal5}
set global_route(diode) sg13g2_antennanp
set global_route(antenna_iterations) 5
set global_route(antenna_margin_pct) 10

# Diodes at the SRAM macros (flow/scripts/diodes.tcl): a macro input's diode or tie cell is
# put this far out from the macro edge, which clears the 8 um halo by half a row, before the
# legalizer finds it a site
set global_route(macro_diode_offset_um) 10.0
# Rounds of repair after the diodes, each protecting the nets that the one before split: a net
# splits while its pins and diodes pass the kit's fanout limit of 8, so a few rounds suffice
set global_route(protect_rounds) 4
# A macro input net whose loads and diodes would pass the kit's fanout limit of 8 is split
# into groups of 4 pins, each behind a buffer that the repairs size for its wire
set global_route(protect_fanout) 8
set global_route(protect_split_buffer) sg13g2_buf_2

# A net with pins on both sides of a macro, within its width and this margin, gets a strong
# buffer beside its driver before global routing, unless its driver is strong already
set global_route(crossing_buffer) sg13g2_buf_8
set global_route(crossing_margin_um) 20
set global_route(crossing_max_pins) 40

# Repair on the global routes, in rounds that each route the changed nets again, until
# timing is met or the rounds run out. Each round times its own changes by estimate, so the
# next one mends what their routes show. With the crossing buffers, run 59 went from -0.31 ns
# to -0.14 ns in five rounds; its sixth gained nothing. The routes read 5 to 20 % longer
# than the detailed routes, so a small margin is kept.
set global_route(repair_rounds) 6
set global_route(setup_margin_ns) 0.05
set global_route(repair_passes) 10

# The repairs stop short of the utilization check's bound of 60 %, with room for the
# post-route ECO's cells. The cap counts the diodes at the macros, which take about 0.3
# points before the repairs start.
set global_route(max_utilization_pct) 59.85

# Detailed route
set detail_route(end_iteration) 64
set detail_route(antenna_rounds) 3
set detail_route(via_in_pin_bottom) Metal1
set detail_route(via_in_pin_top) Metal1

# ECO on the routed chip
# The routed repair works on extracted wires, so its margins only cover the difference
# between one typical extraction for both corners and sign-off's extraction per corner. Hold
# keeps 0.02 ns more, since runs 38 and 52 signed off at 0.056 and 0.050 ns against the
# 0.05 ns that release 1.3 asks at fast.
set eco(setup_margin_ns) 0.05
set eco(hold_margin_ns) 0.07

# The interface's minimum input delays (constraints, TDC, SPI and TAP ports), which the ECO
# lowers by the margin for its hold repair. Run 52 left the SPI inputs at 0.04 ns of hold at
# fast, where release 1.1 had 0.08 ns and release 1.3 asks for that again.
set eco(input_min_delays) {
  clk_bunch rise 2.0 {tdc*_d[*] tdc*_frame}
  clk_bunch rise 0.0 {spi_sck spi_cs_n spi_mosi}
  tck fall 0.0 {tms tdi}
}
set eco(input_hold_margin_ns) 0.03
set eco(repair_passes) 30

# The routed clock trees are balanced again until every sink arrives within this window.
# The new balancing cells are timed by estimate until they are routed, and their routes
# took a branch 0.1 ns later on run 20, so they stop that far short of the latest register.
set eco(skew_window_ns) 0.3
set eco(route_growth_ns) 0.1

# Macro clock pins are delayed only until they arrive within this window of the latest
# register. With the 0.3 ns window of the registers, run 21 put its macro pins at 3.15 to
# 3.33 ns against a latest register of 3.42 ns, which left the read captures less than the
# read lead below. 0.45 ns leaves 0.15 ns more room under the latest register; the skew of
# 0.6 ns that the specification allows still holds with the earliest register 0.41 ns ahead.
set eco(macro_window_ns) 0.45

# A clock net over the fanout limit moves two loads behind a buffer only where their
# registers stay this far short of the latest register: the buffer's delay at slow with
# its wire
set eco(fanout_split_step_ns) 0.2

# In the second round, registers later than the target at slow lose a delay cell above them
# to a buffer, while the registers below it stay within the window of the target
set eco(late_target_ns) 3.44
set eco(late_trim_window_ns) 0.5
set eco(late_trim_cell) sg13g2_buf_2
set eco(late_trim_passes) 3
set eco(slew_buffer) sg13g2_buf_8
# Clock-tree pins over this slew on the extracted wires go behind a buffer at their centre in
# the first round, and their driver is sized up in the second: the constraints' 0.35 ns
# clock transition limit, less room for the reroute
set eco(clock_slew_ns) 0.30
set eco(clock_split_buffer) sg13g2_buf_8
set eco(clock_size_ladder) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The second round's setup repair only sizes cells, so that no net changes its pins, and
# times the sized nets again on their extracted wires after each pass, since the repair
# times every net of a sized cell by its placement estimate, which runs straight over a
# macro where the route goes round it (run 35: a pin swap in the second round timed a
# 0.23 pF route round ring bank 2 by a 333 um estimate, and the path missed by 0.768 ns)
set eco(size_passes) 4
set eco(macro_buffer) sg13g2_buf_4

# Repair design on the routed chip keeps margins below the limits, since the nets that it
# changes are timed by estimate until they are routed and extracted again
set eco(slew_margin_pct) 20
set eco(cap_margin_pct) 20

# Registers that capture a macro's read data within this setup slack are delayed until they
# arrive this long after the macro's clock pin: the read lead that the specification's clock
# plan derives from the 7 ns read at slow and the late derate on the longer macro branch
set eco(read_lead_ns) 0.3
set eco(read_slack_margin_ns) 0.1
set eco(read_delay_max) 6

# Delay at slow, late derate included, of the group buffer and of each delay cell in front of it,
# as run 19's reports give them, plus a little for the wire
set eco(read_buffer_step_ns) 0.17
set eco(read_delay_step_ns) 0.24

# A macro clock pin moves later by buffers of about this delay at slow and at fast while its
# writes miss setup
set eco(macro_skew_step_ns) 0.13
set eco(macro_skew_hold_step_ns) 0.07
set eco(macro_skew_max) 6

# Hold cells are shortened only while hold keeps this margin on estimated wires. Run 19's
# routed ECO lost 0.064 ns of hold at fast against the repair's estimate.
set eco(trim_hold_margin_ns) 0.12

# Drivers this close to a macro's ends and on its far side are taken to route round it
set eco(far_margin_um) 20
set eco(far_driver_buffer) sg13g2_buf_8

# Hold delay cells from the shortest to the longest, for shortening on setup paths
set eco(hold_cells) {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Antenna ECO on the routed chip (flow/scripts/pin_eco.tcl): macro inputs that get a buffer
# beside the pin. The strict antenna check (make check-antenna) found on run 71's GDS two gates
# inside ring bank 0's macro on A_ADDR[2] at 204 on Metal4 against 200: the pin's route
# climbs to Metal4 at the pin and runs 194 um towards its driver, 296 um away, and joins its
# diode only on Metal5.
set pin_eco(pins) {
  u_core.u_ring0.u_ram.u_macro/A_ADDR[2]
}

# Fill and final views
set finish(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
