{
  "top": "roe",
  "files": [
    "rtl/roe_sram_sp256x64.sv",
    "rtl/roe_sram_tp256x32.sv",
    "rtl/roe_clock_gate.sv",
    "rtl/roe_sync.sv",
    "rtl/roe_sync_noreset.sv",
    "rtl/roe_reset_sync.sv",
    "rtl/roe_regs.sv",
    "rtl/roe_segtab.sv",
    "rtl/roe_walker.sv",
    "rtl/roe_reader.sv",
    "rtl/roe_rob.sv",
    "rtl/roe_xbar.sv",
    "rtl/roe_aligner.sv",
    "rtl/roe_outsel.sv",
    "rtl/roe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roe_tb",
    "files": [
      "model/roe_ref_pkg.sv",
      "tb/roe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=ready +seed=2",
      "+test=latency",
      "+test=collision",
      "+test=errors",
      "+test=control",
      "+test=control +seed=2",
      "+test=capture",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/roe_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/roe_160_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
