{
  "top": "ctc_chip",
  "files": [
    "rtl/cluster_finder.sv",
    "rtl/ctc_chip.sv",
    "rtl/ctc_clear.sv",
    "rtl/ctc_clock_gate.sv",
    "rtl/ctc_core.sv",
    "rtl/ctc_counters.sv",
    "rtl/ctc_crossing.sv",
    "rtl/ctc_event_counter.sv",
    "rtl/ctc_regs.sv",
    "rtl/ctc_reset_sync.sv",
    "rtl/ctc_sram_dp256x32.sv",
    "rtl/ctc_sram_dp512x32.sv",
    "rtl/ctc_sram_sp512x64.sv",
    "rtl/ctc_sync.sv",
    "rtl/derandomizer.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pair_strip_state.sv",
    "rtl/pair_unit.sv",
    "rtl/rec_tx.sv",
    "rtl/ring_bank.sv",
    "rtl/spi_slave.sv",
    "rtl/tdc_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_bunch",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctc_tb",
    "files": [
      "tb/ctc_tb_pkg.sv",
      "tb/ctc_tb_tdc_driver.sv",
      "tb/ctc_tb_record_monitor.sv",
      "tb/ctc_tb_checker.sv",
      "tb/ctc_tb_spi_master.sv",
      "tb/ctc_tb_jtag_driver.sv",
      "tb/ctc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=wrap",
      "+test=late,restart",
      "+test=clusters",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=spi",
      "+test=bist",
      "+test=clock_ratio,readout_lag",
      "+test=overflow",
      "+test=mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/scripts/settings.tcl",
    "sdc": [
      "constraints/ctc_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
