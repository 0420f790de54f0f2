{
  "top": "tch_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.843, "target_ns": 7.843},
    {"port": "rx_clk", "period_ns": 7.633, "target_ns": 7.633}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tch_tb",
    "files": ["rtl/top/*.sv", "tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=latency", "+test=bist", "+test=bist_traffic", "+test=resets", "+test=phases", "+test=slow_dut", "+test=fast_dut", "+test=expected", "+test=tables", "+test=fast_covered", "+test=fast_overflow"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/tch_lane_func.sdc"]},
  "goal": {"figure": "ir_drop_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
