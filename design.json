{
  "top": "prf",
  "files": [
    "rtl/prf_sync2.v",
    "rtl/prf_clkgate.v",
    "rtl/prf_clocks.v",
    "rtl/prf_sram_32x46.v",
    "rtl/prf_l1_bank.v",
    "rtl/prf_l2.v",
    "rtl/prf_ctl.v",
    "rtl/prf_usage.v",
    "rtl/prf_rename.v",
    "rtl/prf_copy.v",
    "rtl/prf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prf_tb",
    "files": [
      "tb/prf_fault_pkg.sv",
      "model/prf_model.sv",
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mispredict",
      "+test=exception",
      "+test=branches",
      "+test=release",
      "+test=reset",
      "+test=axi",
      "+test=parity",
      "+test=meetings",
      "+test=full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prf_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/prf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_l1_reads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High Performance Two-Level Register File Organization (Balasubramonian, Dwarkadas and Albonesi)"
    ]
  }
}
