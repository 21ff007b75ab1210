# Lazurite-CTC chip limits, from the specification, for the channel-mask ECO

kind = "block"
kit = "ihp-sg13g2"

# planned size is 31,000 instances; this is the ceiling, twice that
cells = 62000

# 2% per rail at 1.25 times full-load power, measured at full-load power
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=full_load"
corner = "typ_1p20V_25C"

# TopMetal1 and TopMetal2 for ring and grid; signals on Metal1 to Metal5 are
# bounded by the wire-length goals below, since the chip's own ports are its
# bond pads, which lie on TopMetal2
[routing]
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# core clock, 120.24 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist", "capture"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# bunch clock, 40.08 MHz
[[timing.clock]]
name = "clk_bunch"
modes = ["func", "bist", "capture"]
period_ns = 24.950
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_bunch"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# test clock, 10 MHz
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# TDC receivers, against clk_bunch at the pads
[[timing.port]]
name = "tdc*"
modes = ["func", "bist", "capture"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_8"
against = "pin"

# SPI inputs, against clk_bunch
[[timing.port]]
name = "spi_sck"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 13.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 13.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 13.0]
driver = "sg13g2_buf_8"
against = "pin"

# outputs: 12 ns clock-to-out on clk_bunch into 10 pF
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist", "capture"]
output_ns = [0.0, 12.95]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rec_*"
modes = ["func", "bist", "capture"]
output_ns = [0.0, 12.95]
load_ff = 10000
against = "pin"

# TAP inputs, launched by the tester on the falling edge of tck
[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_8"
against = "pin"

# TDO changes on the falling edge and must be at the pad within 45 ns,
# which leaves 5 ns before the tester samples it on the rising edge
[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 5.0]
load_ff = 10000
against = "pin"

# clocks, reset and test pins: board driver only
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

# throughput and readout latency, printed by the full-load run
[[goal]]
figure = "bench_tdc_hit_cycles"
max = 9.0

[[goal]]
figure = "bench_readout_cycles"
max = 10.0

# no signal or clock wire above Metal5
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0.0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0.0

# outline frozen with the RTL: 2,701 um square, core at 52 % starting utilization
[[goal]]
figure = "die_area_um2"
max = 7296000
