# Lazurite-CTC sign-off

include = ["signoff/ctc.limits.toml"]
design = "design.json"

# build folder of the flow; signoff run ... -D build=build/other reads another run
[vars]
build = "build/ctc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/ctc_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctc_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ctc_capture.sdc"]

# Pad views at each corner: the corner's own pad view, and the pad ring's corner and filler
# cells, which no corner view holds. make writes the second from the kit's dummy pad library
# without its untimed copies of the pads (scripts/io_ring_lib.py), so that each cell of the
# layout has one definition.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "$build/lib/sg13g2_io_ring_cells.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             "$build/lib/sg13g2_io_ring_cells.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "$build/lib/sg13g2_io_ring_cells.lib"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan, stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and test_mode and scan_en are held at 0 in operation"

# Scan ports in shift mode, as a tester at 20 MHz drives and strobes them: it
# changes its inputs 5 to 25 ns after the clock edge at the pads and strobes the
# outputs 25 ns after it. The other inputs get the same budget.
[[timing.port]]
name = ["tdc*", "spi_sck", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [5.0, 25.0]

[[timing.port]]
name = ["rec_*", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 10000

# The output pads drive a 10 pF board, above their own capacitance limit of
# about 2.1 pF but within their delay tables.
[[timing.macro_pin]]
name = ["u_pad_rec_d_*/pad", "u_pad_rec_frame/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "the board load of 10 pF is the specification's, and the pad's delay tables reach 10 pF (tri-state) and 15 pF"

# Crossings. Synthesis names a register after any one of the nets that it
# drives, and merges equal registers (the crossing counter's top Gray bit is its
# binary top bit), so each synchronizer is named by its first stage and its
# source by the unit that holds it, or by the core where the net leaves the unit.

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through a two-flop synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin and holds rst_n still around each clock pulse"

# scan outputs in capture
[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["rec_d*"]
modes = ["capture"]
reason = "in test mode rec_d[5:0] carry the tails of the scan chains on clk_core, which the tester reads only while shifting"

# TDC FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tdc_rx*"]
to = ["u_core.u_tdc_rx*.u_write_sync.meta*"]
gated_by = ["u_core.clear_core"]
reason = "Gray write pointer of a TDC FIFO into the core, held at 0 on the core side during a datapath clear; its clock gate opens on the synchronized TDC activity level at least five core cycles before the pointer moves, and stays open for two core cycles after that level falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tdc_rx*"]
to = ["u_core.u_tdc_rx*.u_read_sync.meta*"]
gated_by = ["u_core.clear_bunch"]
reason = "Gray read pointer of a TDC FIFO into the bunch domain, held at 0 on the bunch side during a datapath clear; its clock gate is open while the write pointer differs from the synchronized read pointer, which covers every read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_tdc_active_sync.meta*"]
reason = "TDC activity level into the core, set by a frame bit at any port three bunch edges before a write pointer moves and cleared on the bunch edge after the last one; it opens the clock gate of the four write pointer synchronizers"

# derandomizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_derand.*"]
to = ["u_core.u_derand.u_write_sync.meta*"]
reason = "Gray write pointer of the derandomizer into the bunch domain, stepped on the edge that writes the record; its clock gate opens on the synchronized record activity level at least one core cycle before the pointer first moves, stays open for two bunch cycles after that level falls, and opens during a datapath clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_derand.*"]
to = ["u_core.u_derand.u_read_sync.meta*"]
reason = "Gray read pointer of the derandomizer into the core; its clock gate is open while the synchronized read pointer differs from the write pointer, which covers every read and the return to 0 in a datapath clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_derand.*"]
to = ["u_core.u_derand.u_activity_sync.meta*"]
reason = "record activity level of the derandomizer into the bunch domain, set while the cluster finder passes the readout slot to busy ring banks or a record is written, at least ten core cycles before the first write pointer step, and cleared one core cycle after the last step; it opens the clock gate of the write pointer synchronizer"

# crossing counter, run bit and datapath clear
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_regs.u_crossing.u_sync.meta*"]
reason = "the 12-bit crossing counter in Gray code; a load moves several bits but is taken only while the run bit is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.*"]
to = ["u_core.u_regs.u_run_sync.meta*"]
reason = "the run bit into the core, outside a datapath clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.*"]
to = ["u_core.u_regs.u_clear.u_request_sync.meta*"]
reason = "datapath clear request into the core, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_regs.u_clear.u_acknowledge_sync.meta*"]
reason = "datapath clear acknowledge into the bunch domain, held until the request falls"

# counter snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.*"]
to = ["u_core.u_regs.u_counters.u_request_sync.meta*"]
reason = "snapshot and counter reset request into the core, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.*"]
to = ["u_core.u_regs.u_count_sync.meta*"]
reason = "snapshot acknowledge into the bunch domain, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.*"]
to = ["u_core.u_regs.g_held*"]
reason = "the shadow counters are written before the acknowledge leaves the core, and the holding registers load only once it is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.*count_reset"]
to = ["u_core.u_regs.u_counters.*"]
reason = "the counter reset flag is held with the request and read only once the request is synchronized"

# memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_mbist.u_control_sync.meta*"]
reason = "BIST start level from the TAP into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_mbist.u_select_sync.meta*"]
reason = "macro select from the TAP, written with start and still while start is 1; its synchronizer runs on the sequencer's gated clock, which opens on the synchronized start, and the sequencer takes select two gated edges later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_tap.u_status_sync.meta*"]
reason = "BIST done and busy levels into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_core.mbist_fail*"]
to = ["u_core.u_tap.dr_shift*"]
reason = "BIST fail flags are stable from done until start is cleared, and the TAP captures them only while its synchronized done is 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_regs.u_bist_sync.meta*"]
reason = "BIST activity into the bunch domain, where it holds the datapath clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_derand.u_bist_sync.meta*"]
reason = "enable and start levels of the derandomizer's port B, whose collar runs on the bunch clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_mbist.u_port_b_sync.meta*"]
reason = "done and fail of the derandomizer's port B into the core; fail is set a bunch cycle before done rises"

# data held for the core
[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdc_rx*.g_entry*.word*"]
to = ["u_core.u_pair*"]
reason = "FIFO words, read only below the synchronized write pointer, which moves two core cycles after the word is written"

[[crossing]]
scheme = "static"
from = ["u_core.*latency*", "u_core.*window*", "u_core.*cluster_limit*", "u_core.*offset*"]
reason = "settings can be written only while the run bit is 0, and the core uses them only while its synchronized run bit is 1"

# SPI
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi.u_sync.meta*"]
reason = "the SPI master's clock is not the bunch clock, so its pins are sampled through two-flop synchronizers"

# Power over the steady part of the full-load run, after the set-up and before the drain
[power]
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

# Coverage exclusions: code that no input at the pads can reach
[[coverage.exclude]]
module = "cluster_finder"
text = ["assign limit = (cluster_limit > 3'(CLUSTERS))"]
reason = "the register file limits every CLUSTER_LIMIT write to 1 to CLUSTERS_PER_CROSSING, so the finder's own limit never acts"

[[coverage.exclude]]
module = "cluster_finder"
text = ["assign entering = ({1'b0, offered} > queue_room)"]
reason = "with CLUSTERS_PER_CROSSING at 2, at most two records enter the eight-entry record queue per three-cycle frame and one leaves in every cycle, so the queue never holds more than two and refuses none"

[[coverage.exclude]]
module = "cluster_finder"
text = ["if (measure_cycles != 4'd15) begin"]
reason = "the readout pipeline never stalls, so a measurement ends within ten cycles of its flag check, at the first record's derandomizer write or at a crossing without records, and the count never reaches 15"

[[coverage.exclude]]
module = "mbist_collar"
text = ["end else if (group_valid && (|group_mismatch)) begin"]
reason = "a fail flag needs read data that differ from the data written, and the SRAM models keep every write"
