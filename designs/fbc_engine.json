{
  "top": "fbc_engine",
  "files": ["rtl/fbc_pkg.sv", "rtl/fbc_engine.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/fbc_model",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/fbc_engine.func.sdc"]},
  "goal": {"figure": "bench_rx_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
