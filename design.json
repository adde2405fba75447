{
  "top": "velella_rp",
  "files": [
    "rtl/rp_pkg.sv",
    "rtl/rp_sync.sv",
    "rtl/rp_reset_sync.sv",
    "rtl/rp_clock_gate.sv",
    "rtl/rp_sram_256x64.sv",
    "rtl/rp_sram_256x34.sv",
    "rtl/rp_rate_csa.sv",
    "rtl/rp_rate_tree.sv",
    "rtl/rp_rate_cut_products.sv",
    "rtl/rp_rate_cut_final.sv",
    "rtl/rp_rate_refill_products.sv",
    "rtl/rp_rate_refill_final.sv",
    "rtl/rp_rate_alpha.sv",
    "rtl/rp_rate_bytes.sv",
    "rtl/rp_rate_target.sv",
    "rtl/rp_rate_pipe.sv",
    "rtl/rp_req_queue.sv",
    "rtl/rp_arbiter.sv",
    "rtl/rp_miss_queue.sv",
    "rtl/rp_tag_store.sv",
    "rtl/rp_victim.sv",
    "rtl/rp_ctx_store.sv",
    "rtl/rp_sweeper.sv",
    "rtl/rp_cmu_if.sv",
    "rtl/rp_lane.sv",
    "rtl/rp_timebase.sv",
    "rtl/rp_time.sv",
    "rtl/rp_relay.sv",
    "rtl/rp_cfg.sv",
    "rtl/velella_rp.sv"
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
    "files": ["tb/models/*.sv", "tb/rp_ref_pkg.sv", "tb/velella_rp_tb.sv"],
    "inc": ["tb"],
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
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rp_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
