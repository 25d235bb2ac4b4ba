{
  "top": "cromarty_harq",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/harq_sync2.sv",
    "rtl/harq_reset_sync.sv",
    "rtl/harq_clock_gate.sv",
    "rtl/harq_regfile_128x64.sv",
    "rtl/harq_regfile_32x46.sv",
    "rtl/harq_ingress.sv",
    "rtl/harq_regroup.sv",
    "rtl/harq_gold.sv",
    "rtl/harq_divider.sv",
    "rtl/harq_ctx.sv",
    "rtl/harq_addrgen.sv",
    "rtl/harq_lane_reg.sv",
    "rtl/harq_write_arb.sv",
    "rtl/harq_bank_queue.sv",
    "rtl/harq_bank.sv",
    "rtl/harq_drain.sv",
    "rtl/harq_fill.sv",
    "rtl/harq_pool.sv",
    "rtl/harq_ahb.sv",
    "rtl/harq_commit_cdc.sv",
    "rtl/harq_err_cdc.sv",
    "rtl/harq_core_wake.sv",
    "rtl/cromarty_harq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_tb",
    "files": [
      "tb/harq_tb_pkg.sv",
      "tb/harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=repetition",
      "+test=short",
      "+test=interleave",
      "+test=errors",
      "+test=backpressure",
      "+test=k0",
      "+test=xcheck"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/harq_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
