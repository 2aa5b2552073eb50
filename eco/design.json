{
  "top": "kdh",
  "files": [
    "build/eco/src/rtl/kdh_tables_pkg.sv",
    "build/eco/src/rtl/kdh.sv",
    "build/eco/src/rtl/kdh_bcast.sv",
    "build/eco/src/rtl/kdh_cfg.sv",
    "build/eco/src/rtl/kdh_clock_gate.sv",
    "build/eco/src/rtl/kdh_comp.sv",
    "build/eco/src/rtl/kdh_emit.sv",
    "build/eco/src/rtl/kdh_lane.sv",
    "build/eco/src/rtl/kdh_lanes.sv",
    "build/eco/src/rtl/kdh_linebuf.sv",
    "build/eco/src/rtl/kdh_norm.sv",
    "build/eco/src/rtl/kdh_peak.sv",
    "build/eco/src/rtl/kdh_reduce.sv",
    "build/eco/src/rtl/kdh_rounding.sv",
    "build/eco/src/rtl/kdh_seq.sv",
    "build/eco/src/rtl/kdh_sram_256x128.sv",
    "build/eco/src/rtl/kdh_sram_256x64.sv",
    "build/eco/src/rtl/kdh_sram_64x256.sv",
    "build/eco/src/rtl/kdh_sync.sv",
    "build/eco/src/rtl/kdh_wbank.sv"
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
      "build/eco/src/tb/kdh_tb_pkg.sv",
      "build/eco/src/tb/kdh_feat_driver.sv",
      "build/eco/src/tb/kdh_kp_scoreboard.sv",
      "build/eco/src/tb/kdh_stream_check.sv",
      "build/eco/src/tb/kdh_lite_master.sv",
      "build/eco/src/tb/kdh_lite_check.sv",
      "build/eco/src/tb/kdh_irq_check.sv",
      "build/eco/src/tb/kdh_tb.sv"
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
