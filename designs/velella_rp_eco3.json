{
  "top": "velella_rp",
  "files": [
    "build/eco3/rtl/rp_pkg.sv",
    "build/eco3/rtl/rp_sync.sv",
    "build/eco3/rtl/rp_reset_sync.sv",
    "build/eco3/rtl/rp_clock_gate.sv",
    "build/eco3/rtl/rp_sram_256x64.sv",
    "build/eco3/rtl/rp_sram_256x34.sv",
    "build/eco3/rtl/rp_rate_csa.sv",
    "build/eco3/rtl/rp_rate_tree.sv",
    "build/eco3/rtl/rp_rate_cut_products.sv",
    "build/eco3/rtl/rp_rate_cut_final.sv",
    "build/eco3/rtl/rp_rate_refill_products.sv",
    "build/eco3/rtl/rp_rate_refill_final.sv",
    "build/eco3/rtl/rp_rate_alpha.sv",
    "build/eco3/rtl/rp_rate_bytes.sv",
    "build/eco3/rtl/rp_rate_target.sv",
    "build/eco3/rtl/rp_rate_pipe.sv",
    "build/eco3/rtl/rp_req_queue.sv",
    "build/eco3/rtl/rp_arbiter.sv",
    "build/eco3/rtl/rp_miss_queue.sv",
    "build/eco3/rtl/rp_tag_store.sv",
    "build/eco3/rtl/rp_victim.sv",
    "build/eco3/rtl/rp_ctx_store.sv",
    "build/eco3/rtl/rp_sweeper.sv",
    "build/eco3/rtl/rp_cmu_if.sv",
    "build/eco3/rtl/rp_lane.sv",
    "build/eco3/rtl/rp_timebase.sv",
    "build/eco3/rtl/rp_time.sv",
    "build/eco3/rtl/rp_relay.sv",
    "build/eco3/rtl/rp_cfg.sv",
    "build/eco3/rtl/velella_rp.sv"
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
    "files": ["build/eco3/tb/models/*.sv", "build/eco3/tb/rp_ref_pkg.sv", "build/eco3/tb/velella_rp_tb.sv"],
    "inc": ["build/eco3/tb"],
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
  "model": "build/eco3/tb/rp_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
