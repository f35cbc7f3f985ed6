{
  "top": "prd_corr",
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
    "rtl/prd_corr/prd_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prd_corr_tb",
    "files": [
      "tb/corinna_tb_pkg.sv",
      "tb/prd_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/bench_cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+case=workload",
      "+case=workload +stall=30 +hold=400 +seed=3",
      "+case=pucch +stall=30 +hold=400 +seed=5",
      "+case=config +stall=20 +hold=300 +seed=7",
      "+case=prach +stall=10 +seed=9",
      "+case=zones +cases=bench_cases +stall=30 +hold=400 +seed=11",
      "+case=config +hold=1300 +hold_words=37",
      "+case=burst +cases=bench_cases",
      "+case=records +cases=bench_cases",
      "+case=pucch"
    ]
  },
  "spec": "doc/corinna_prd.rst",
  "model": "model/prd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/prd_corr.tcl",
    "sdc": [
      "flow/constraints/prd_corr.func.sdc",
      "flow/constraints/prd_corr.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
