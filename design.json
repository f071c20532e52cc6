{
  "top": "abakan_fme",
  "files": [
    "rtl/abakan_fme.v",
    "rtl/fme_apb.v",
    "rtl/fme_average.v",
    "rtl/fme_candidate.v",
    "rtl/fme_clock_gate.v",
    "rtl/fme_clock_mux.v",
    "rtl/fme_hadamard.v",
    "rtl/fme_interp.v",
    "rtl/fme_registers.v",
    "rtl/fme_reset_sync.v",
    "rtl/fme_result.v",
    "rtl/fme_rotator.v",
    "rtl/fme_sequencer.v",
    "rtl/fme_skid.v",
    "rtl/fme_source.v",
    "rtl/fme_sram_256x64.v",
    "rtl/fme_sram_64x64.v",
    "rtl/fme_sync.v",
    "rtl/fme_window.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.29,
      "target_ns": 7.29
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abakan_fme_tb",
    "files": [
      "tb/fme_model_pkg.sv",
      "tb/fme_bench_pkg.sv",
      "tb/abakan_fme_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=rowstart",
      "+test=edge",
      "+test=edge +seed=2",
      "+test=apb",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fme_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/abakan_fme_func.sdc",
      "constraints/abakan_fme_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
