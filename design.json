{
  "top": "stch",
  "files": [
    "rtl/stch_pkg.sv",
    "rtl/stch_sync.sv",
    "rtl/stch_reset_sync.sv",
    "rtl/stch_clock_gate.sv",
    "rtl/stch_sram.sv",
    "rtl/stch_transfer_source.sv",
    "rtl/stch_transfer_sink.sv",
    "rtl/stch_ring_node.sv",
    "rtl/stch_ring_registers.sv",
    "rtl/stch_core_control.sv",
    "rtl/stch_bist.sv",
    "rtl/stch_control.sv",
    "rtl/stch_ingress.sv",
    "rtl/stch_edge_select.sv",
    "rtl/stch_memory.sv",
    "rtl/stch_match.sv",
    "rtl/stch_compare_exchange.sv",
    "rtl/stch_merge.sv",
    "rtl/stch_egress.sv",
    "rtl/stch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "stch_tb",
    "files": [
      "tb/stch_sram_rule_pkg.sv",
      "tb/stch_sram_fault_pkg.sv",
      "tb/stch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=alignment",
      "+test=cases",
      "+test=ring",
      "+test=resets",
      "+test=bist",
      "+test=bist_faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stch_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
