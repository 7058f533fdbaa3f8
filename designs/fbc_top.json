{
  "top": "fbc_top",
  "files": ["rtl/fbc_pkg.sv", "rtl/fbc_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/fbc_model",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/fbc_top.func.sdc"]},
  "goal": {"figure": "bench_rx_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
