{
  "top": "cromarty_harq",
  "files": [
    "build/eco/src/rtl/harq_pkg.sv",
    "build/eco/src/rtl/harq_sync2.sv",
    "build/eco/src/rtl/harq_reset_sync.sv",
    "build/eco/src/rtl/harq_clock_gate.sv",
    "build/eco/src/rtl/harq_regfile_128x64.sv",
    "build/eco/src/rtl/harq_regfile_32x46.sv",
    "build/eco/src/rtl/harq_ingress.sv",
    "build/eco/src/rtl/harq_regroup.sv",
    "build/eco/src/rtl/harq_gold.sv",
    "build/eco/src/rtl/harq_divider.sv",
    "build/eco/src/rtl/harq_ctx.sv",
    "build/eco/src/rtl/harq_addrgen.sv",
    "build/eco/src/rtl/harq_lane_reg.sv",
    "build/eco/src/rtl/harq_write_arb.sv",
    "build/eco/src/rtl/harq_bank_queue.sv",
    "build/eco/src/rtl/harq_bank.sv",
    "build/eco/src/rtl/harq_drain.sv",
    "build/eco/src/rtl/harq_fill.sv",
    "build/eco/src/rtl/harq_pool.sv",
    "build/eco/src/rtl/harq_ahb.sv",
    "build/eco/src/rtl/harq_commit_cdc.sv",
    "build/eco/src/rtl/harq_err_cdc.sv",
    "build/eco/src/rtl/harq_core_wake.sv",
    "build/eco/src/rtl/cromarty_harq.sv"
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
      "build/eco/src/tb/harq_tb_pkg.sv",
      "build/eco/src/tb/harq_tb.sv"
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
