{
  "top": "pool_hmr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/mem_bist_cmp.sv",
    "rtl/head_ingress.sv",
    "rtl/sort_window.sv",
    "rtl/sort_buffer.sv",
    "rtl/merge_network.sv",
    "rtl/column_walker.sv",
    "rtl/interp_pipeline.sv",
    "rtl/line_buffer.sv",
    "rtl/line_stream_out.sv",
    "rtl/apb_regs.sv",
    "rtl/core_regs.sv",
    "rtl/mem_bist.sv",
    "rtl/pool_hmr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.33, "target_ns": 8.33},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pool_hmr_tb",
    "files": ["model/pool_hmr_model.sv", "tb/pool_hmr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=review +seed=2",
      "+test=resets_core +seed=3",
      "+test=resets_apb +seed=4",
      "+test=resets_both +seed=5",
      "+test=backpressure +seed=6",
      "+test=contention +seed=7",
      "+test=apb +seed=8",
      "+test=arith +seed=9",
      "+test=disable +seed=10",
      "+test=update_drain +seed=11",
      "+test=bist +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pool_hmr_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/pool_hmr.sdc"]},
  "goal": {"figure": "bench_cycles_per_profile", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
