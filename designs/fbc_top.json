{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_prototype_pkg.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_sram_sp64x64.sv",
    "rtl/fbc_sram_tp256x32.sv",
    "rtl/fbc_cmac.sv",
    "rtl/fbc_divider.sv",
    "rtl/fbc_engine.sv",
    "rtl/fbc_analysis.sv",
    "rtl/fbc_synthesis.sv",
    "rtl/fbc_rx_ingress.sv",
    "rtl/fbc_ref_ingress.sv",
    "rtl/fbc_config.sv",
    "rtl/fbc_history_writer.sv",
    "rtl/fbc_synthesis_feed.sv",
    "rtl/fbc_scheduler.sv",
    "rtl/fbc_crossbar.sv",
    "rtl/fbc_bank.sv",
    "rtl/fbc_egress.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=workload +pace=sat +out_every=8 +reply_frame=29",
      "+case=workload +pace=spec +reads=A..B.EC.W",
      "+case=narrow +pace=spec",
      "+case=plan_change +pace=spec",
      "+case=packets +pace=spec",
      "+case=squelch_freeze +pace=spec +reads=D +then=squelch_add,refill_plan,refill_quiet,refill_squelch",
      "+case=burst +pace=spec",
      "+case=workload +pace=random +stall +seed=7",
      "+case=reset_a +pace=spec +reset_into=reset_b",
      "+case=late_ref +pace=spec +late_ref",
      "+case=back_to_back +pace=sat +test_mode",
      "+case=loud_echo +pace=random +stall +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fbc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
