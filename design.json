{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_probe_check.sv",
    "rtl/sf_probe_egress.sv",
    "rtl/sf_probe_response.sv",
    "rtl/sf_registers.sv",
    "rtl/sf_ring_node.sv",
    "rtl/sf_update_queue.sv",
    "rtl/sf_victim.sv",
    "rtl/sf_walker.sv",
    "rtl/sf_waycheck.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_cell.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=one_bank+reuse",
      "+test=opcodes",
      "+test=walker",
      "+test=credits+lone_probe+mark_retry",
      "+test=errors",
      "+test=reset_main+reset_ring",
      "+test=ring",
      "+test=mixed",
      "+test=mixed +seed=2",
      "+test=late_answer+walker_full+walk_gap+inject16+reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sf_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
