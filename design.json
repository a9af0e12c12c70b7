{
  "top": "ginseng_hdc",
  "files": [
    "rtl/ginseng_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/drop_table.sv",
    "rtl/select_lane.sv",
    "rtl/nozzle_select.sv",
    "rtl/mask_transposer.sv",
    "rtl/mask_streamer.sv",
    "rtl/wave_channel.sv",
    "rtl/fire_sequencer.sv",
    "rtl/line_input.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_crossing.sv",
    "rtl/core_regs.sv",
    "rtl/ginseng_hdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ginseng_hdc_tb",
    "files": [
      "tb/ginseng_model.sv",
      "tb/ginseng_hdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=boundaries",
      "+test=samples",
      "+test=access_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=restart +verilator+rand+reset+2 +verilator+seed+5",
      "+test=lines",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=trim"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ginseng_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_select_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
