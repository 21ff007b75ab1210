# Lazurite-CTC sign-off of the channel-mask ECO (release 1.2)

include = ["signoff/ctc_eco1.limits.toml", "signoff/ctc_common.toml"]
design = "$eco/src/design.json"

# build folders of the ECO and of the release 1.1 chip that it starts from
[vars]
eco = "build/eco1"
build = "build/ctc"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# release 1.1's own bench, unpatched, on the ECO's RTL
[[extra_bench]]
top = "ctc_tb"
files = ["tb/ctc_tb_pkg.sv", "tb/ctc_tb_tdc_driver.sv", "tb/ctc_tb_record_monitor.sv", "tb/ctc_tb_checker.sv",
         "tb/ctc_tb_spi_master.sv", "tb/ctc_tb_jtag_driver.sv", "tb/ctc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=full_load", "+test=quarter_load", "+test=idle", "+test=wrap", "+test=late", "+test=clusters",
            "+test=resets +verilator+rand+reset+2 +verilator+seed+2", "+test=spi", "+test=bist",
            "+test=clock_ratio", "+test=restart", "+test=overflow"]

# The ECO starts from release 1.1's final database and keeps its ports, pins, outline,
# placement and clock trees. It adds cells only, and moves frozen pins onto them.
[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["u_core.tdc_mask*", "u_core.u_tdc_rx*.g_mask*", "eco1_leaf_*"]
reason = "the ECO adds the 128 mask flops as clk_bunch sinks, their eight gates on the receivers' always-open branches and the leaf buffers below the gates"

# The ECO's own targets: no start cell moved, and ceilings from the patch's synthesis. The
# patch has 607 cells and changes about 900 nets; each ceiling allows 30 % more for the leaf,
# fanout and hold buffers and their nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 790

[[goal]]
figure = "nets_rerouted"
max = 1180
