{
  "top": "srch",
  "files": [
    "rtl/srch_sync.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_clock_gate.sv",
    "rtl/srch_sram_512x32.sv",
    "rtl/srch_smp_if.sv",
    "rtl/srch_psc_mf.sv",
    "rtl/srch_psc_acc.sv",
    "rtl/srch_ssc_corr.sv",
    "rtl/srch_cfd.sv",
    "rtl/srch_buf.sv",
    "rtl/srch_codegen.sv",
    "rtl/srch_despread.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_metrics.sv",
    "rtl/srch_sched.sv",
    "rtl/srch_cfg_rx.sv",
    "rtl/srch_rpt_tx.sv",
    "rtl/srch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "smp_clk", "period_ns": 130.208, "target_ns": 130.208}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "smp_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "srch_tb",
    "files": ["tb/srch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload_90",
      "+test=search_90",
      "+test=window_90",
      "+test=frame_edge_90",
      "+test=reset_core_90",
      "+test=reset_smp_90",
      "+test=reset_both_90",
      "+test=backpressure_90",
      "+test=config_90",
      "+test=gaps_90",
      "+test=reset_pick_90",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srch.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/srch_func.sdc"]},
  "goal": {"figure": "bench_group_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["VLSI Design for Multimedia Audio and Virtual Reality"]}
}
