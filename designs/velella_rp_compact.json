{
  "top": "velella_rp",
  "files": [
    "build/compact/rtl/rp_pkg.sv",
    "build/compact/rtl/rp_sync.sv",
    "build/compact/rtl/rp_reset_sync.sv",
    "build/compact/rtl/rp_clock_gate.sv",
    "build/compact/rtl/rp_sram_256x64.sv",
    "build/compact/rtl/rp_sram_256x34.sv",
    "build/compact/rtl/rp_rate_csa.sv",
    "build/compact/rtl/rp_rate_tree.sv",
    "build/compact/rtl/rp_rate_cut_products.sv",
    "build/compact/rtl/rp_rate_cut_final.sv",
    "build/compact/rtl/rp_rate_refill_products.sv",
    "build/compact/rtl/rp_rate_refill_final.sv",
    "build/compact/rtl/rp_rate_alpha.sv",
    "build/compact/rtl/rp_rate_bytes.sv",
    "build/compact/rtl/rp_rate_target.sv",
    "build/compact/rtl/rp_rate_pipe.sv",
    "build/compact/rtl/rp_req_queue.sv",
    "build/compact/rtl/rp_arbiter.sv",
    "build/compact/rtl/rp_miss_queue.sv",
    "build/compact/rtl/rp_tag_store.sv",
    "build/compact/rtl/rp_victim.sv",
    "build/compact/rtl/rp_ctx_store.sv",
    "build/compact/rtl/rp_sweeper.sv",
    "build/compact/rtl/rp_cmu_if.sv",
    "build/compact/rtl/rp_lane.sv",
    "build/compact/rtl/rp_timebase.sv",
    "build/compact/rtl/rp_time.sv",
    "build/compact/rtl/rp_relay.sv",
    "build/compact/rtl/rp_cfg.sv",
    "build/compact/rtl/velella_rp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "tb_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "velella_rp_tb",
    "files": ["build/compact/tb/models/*.sv", "build/compact/tb/rp_ref_pkg.sv", "build/compact/tb/velella_rp_tb.sv"],
    "inc": ["build/compact/tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=backpressure",
      "+test=core_reset +then=sweep_load",
      "+test=tb_reset",
      "+test=config",
      "+test=hazards",
      "+test=rate",
      "+test=target",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/compact/tb/rp_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_compact.tcl", "sdc": ["constraints/velella_rp_compact/func.sdc", "constraints/velella_rp_compact/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
