{
  "top": "corinna_prd",
  "files": [
    "rtl/common/prd_sram_256x64.sv",
    "rtl/common/prd_sram_256x128.sv",
    "rtl/common/prd_clock_gate.sv",
    "rtl/common/prd_sync.sv",
    "rtl/prd_corr/prd_tables_pkg.sv",
    "rtl/prd_corr/prd_corr_pkg.sv",
    "rtl/prd_corr/prd_corr_lane.sv",
    "rtl/prd_corr/prd_corr_fanout.sv",
    "rtl/prd_corr/prd_corr_sched.sv",
    "rtl/prd_corr/prd_corr_bank.sv",
    "rtl/prd_corr/prd_corr_ingest.sv",
    "rtl/prd_corr/prd_corr_combiner.sv",
    "rtl/prd_corr/prd_corr_metric.sv",
    "rtl/prd_corr/prd_corr.sv",
    "rtl/corinna_prd/corinna_prd_pkg.sv",
    "rtl/corinna_prd/corinna_prd_reset.sv",
    "rtl/corinna_prd/corinna_prd_pusch.sv",
    "rtl/corinna_prd/corinna_prd_ingress.sv",
    "rtl/corinna_prd/corinna_prd_config.sv",
    "rtl/corinna_prd/corinna_prd_apb.sv",
    "rtl/corinna_prd/corinna_prd_link.sv",
    "rtl/corinna_prd/corinna_prd_join.sv",
    "rtl/corinna_prd/corinna_prd_peak.sv",
    "rtl/corinna_prd/corinna_prd_pucch.sv",
    "rtl/corinna_prd/corinna_prd_decide.sv",
    "rtl/corinna_prd/corinna_prd_report.sv",
    "rtl/corinna_prd/corinna_prd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corinna_tb",
    "files": [
      "tb/corinna_tb_pkg.sv",
      "tb/corinna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/bench_cases"
    ],
    "seconds": 29,
    "plusargs": [
      "+test=workload",
      "+test=prach +pace=6000",
      "+test=pucch +pace=1200",
      "+test=config +pace=4000",
      "+test=stall",
      "+test=resets",
      "+test=pusch +seed=11",
      "+test=apb",
      "+test=prach +case=zones +cases=bench_cases +pace=6000",
      "+test=burst +case=burst +cases=bench_cases",
      "+test=burst +case=records +cases=bench_cases",
      "+test=burst +case=closing +cases=bench_cases"
    ]
  },
  "spec": "doc/corinna_prd.rst",
  "model": "model/prd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "prd_corr"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/corinna_prd.func.sdc",
      "flow/constraints/corinna_prd.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
