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
    "top": "corinna_tb",
    "instance": "dut.u_corr_nw",
    "files": [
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
      "rtl/corinna_prd/corinna_prd.sv",
      "tb/corinna_tb_pkg.sv",
      "tb/corinna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=prach",
      "+test=pucch",
      "+test=config",
      "+test=stall",
      "+test=resets",
      "+test=pusch +seed=11",
      "+test=apb"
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
