{
  "top": "snoop_filter",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_gate.sv",
    "rtl/scan_enable_gate.sv",
    "rtl/sf_ring_stage.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_egress.sv",
    "rtl/sf_regs.sv",
    "rtl/sf_regs_fabric.sv",
    "rtl/sf_regs_mesh.sv",
    "rtl/sf_txn_table.sv",
    "rtl/sf_arbiter.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_update.sv",
    "rtl/snoop_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "model/sf_model_pkg.sv",
      "model/sf_model.sv",
      "model/sf_model_regs.sv",
      "tb/sf_core_agents.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=recall",
      "+test=ecc",
      "+test=errors",
      "+test=mesh_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sf_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/snoop_filter.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_requests_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Directory Cache Design for Multi-Core Processor",
      "In-depth Analysis of L2-Cache-Based Directory Coherence Protocols in Multi-Core Environments"
    ]
  }
}
