{
  "top": "wfq_sched",
  "files": [
    "rtl/wfq_pkg.sv",
    "rtl/wfq_sync.sv",
    "rtl/wfq_reset_sync.sv",
    "rtl/wfq_clock_gate.sv",
    "rtl/wfq_sram_2p128x64.sv",
    "rtl/wfq_sram_sp256x32.sv",
    "rtl/wfq_sublist_store.sv",
    "rtl/wfq_summary.sv",
    "rtl/wfq_row.sv",
    "rtl/wfq_vtime.sv",
    "rtl/wfq_flow_ctx.sv",
    "rtl/wfq_tag.sv",
    "rtl/wfq_grant.sv",
    "rtl/wfq_ring.sv",
    "rtl/wfq_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wfq_tb",
    "files": ["tb/wfq_model.sv", "tb/wfq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fill",
      "+test=few_flows",
      "+test=deep_flows",
      "+test=refill",
      "+test=tag_wrap",
      "+test=credits",
      "+test=ring",
      "+test=errors",
      "+test=resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wfq_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wfq_sched.func.sdc"]},
  "goal": {"figure": "bench_grants_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
