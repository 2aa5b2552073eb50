{
  "top": "kdh",
  "files": [
    "rtl/kdh_tables_pkg.sv",
    "rtl/kdh.sv",
    "rtl/kdh_bcast.sv",
    "rtl/kdh_cfg.sv",
    "rtl/kdh_clock_gate.sv",
    "rtl/kdh_comp.sv",
    "rtl/kdh_emit.sv",
    "rtl/kdh_lane.sv",
    "rtl/kdh_lanes.sv",
    "rtl/kdh_linebuf.sv",
    "rtl/kdh_norm.sv",
    "rtl/kdh_peak.sv",
    "rtl/kdh_reduce.sv",
    "rtl/kdh_seq.sv",
    "rtl/kdh_sram_256x128.sv",
    "rtl/kdh_sram_256x64.sv",
    "rtl/kdh_sram_64x256.sv",
    "rtl/kdh_sync.sv",
    "rtl/kdh_wbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "lite_clk",
      "period_ns": 1.36,
      "target_ns": 1.36
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kdh_tb",
    "files": [
      "tb/kdh_tb_pkg.sv",
      "tb/kdh_feat_driver.sv",
      "tb/kdh_kp_scoreboard.sv",
      "tb/kdh_stream_check.sv",
      "tb/kdh_lite_master.sv",
      "tb/kdh_lite_check.sv",
      "tb/kdh_irq_check.sv",
      "tb/kdh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=peaks",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=core_reset +seed=2",
      "+test=lite_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=weights",
      "+test=resize",
      "+test=regs",
      "+test=arithmetic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/function.rst",
  "model": "model/kdh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kdh_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
