{
  "top": "velella_rp",
  "files": [
    "build/1g/rtl/rp_pkg.sv",
    "build/1g/rtl/rp_sync.sv",
    "build/1g/rtl/rp_reset_sync.sv",
    "build/1g/rtl/rp_clock_gate.sv",
    "build/1g/rtl/rp_sram_256x64.sv",
    "build/1g/rtl/rp_sram_256x34.sv",
    "build/1g/rtl/rp_rate_csa.sv",
    "build/1g/rtl/rp_rate_tree.sv",
    "build/1g/rtl/rp_rate_cut_products.sv",
    "build/1g/rtl/rp_rate_cut_final.sv",
    "build/1g/rtl/rp_rate_refill_products.sv",
    "build/1g/rtl/rp_rate_refill_final.sv",
    "build/1g/rtl/rp_rate_alpha.sv",
    "build/1g/rtl/rp_rate_bytes.sv",
    "build/1g/rtl/rp_rate_target.sv",
    "build/1g/rtl/rp_rate_pipe.sv",
    "build/1g/rtl/rp_req_queue.sv",
    "build/1g/rtl/rp_arbiter.sv",
    "build/1g/rtl/rp_miss_queue.sv",
    "build/1g/rtl/rp_tag_store.sv",
    "build/1g/rtl/rp_victim.sv",
    "build/1g/rtl/rp_ctx_store.sv",
    "build/1g/rtl/rp_sweeper.sv",
    "build/1g/rtl/rp_cmu_if.sv",
    "build/1g/rtl/rp_lane.sv",
    "build/1g/rtl/rp_timebase.sv",
    "build/1g/rtl/rp_time.sv",
    "build/1g/rtl/rp_relay.sv",
    "build/1g/rtl/rp_cfg.sv",
    "build/1g/rtl/velella_rp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tb_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "velella_rp_tb",
    "files": ["build/1g/tb/models/*.sv", "build/1g/tb/rp_ref_pkg.sv", "build/1g/tb/velella_rp_tb.sv"],
    "inc": ["build/1g/tb"],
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
  "model": "build/1g/tb/rp_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_1g.tcl", "sdc": ["constraints/velella_rp_1g/func.sdc", "constraints/velella_rp_1g/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
