{
  "top": "pme_top",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_sram_disp.sv",
    "rtl/pme_sram_key.sv",
    "rtl/pme_sram_pattern.sv",
    "rtl/pme_ingress.sv",
    "rtl/pme_fanout.sv",
    "rtl/pme_hasher.sv",
    "rtl/pme_lookup.sv",
    "rtl/pme_cand_queue.sv",
    "rtl/pme_bank_arbiter.sv",
    "rtl/pme_verify_lane.sv",
    "rtl/pme_watermark.sv",
    "rtl/pme_merge.sv",
    "rtl/pme_passthrough.sv",
    "rtl/pme_apb.sv",
    "rtl/pme_regs.sv",
    "rtl/pme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pme_tb",
    "files": [
      "tb/pme_tb_pkg.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=floor",
      "+test=latency",
      "+test=rate",
      "+test=order",
      "+test=age",
      "+test=stall",
      "+test=packets",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tables",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel Combining Different Approaches To Multi-Pattern Matching For FPGA-Based Security Systems"
    ]
  }
}
