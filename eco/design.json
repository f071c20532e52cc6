{
  "top": "abakan_fme",
  "files": [
    "build/eco/src/rtl/abakan_fme.v",
    "build/eco/src/rtl/fme_apb.v",
    "build/eco/src/rtl/fme_average.v",
    "build/eco/src/rtl/fme_candidate.v",
    "build/eco/src/rtl/fme_clock_gate.v",
    "build/eco/src/rtl/fme_clock_mux.v",
    "build/eco/src/rtl/fme_hadamard.v",
    "build/eco/src/rtl/fme_interp.v",
    "build/eco/src/rtl/fme_registers.v",
    "build/eco/src/rtl/fme_reset_sync.v",
    "build/eco/src/rtl/fme_result.v",
    "build/eco/src/rtl/fme_rotator.v",
    "build/eco/src/rtl/fme_sequencer.v",
    "build/eco/src/rtl/fme_skid.v",
    "build/eco/src/rtl/fme_source.v",
    "build/eco/src/rtl/fme_sram_256x64.v",
    "build/eco/src/rtl/fme_sram_64x64.v",
    "build/eco/src/rtl/fme_sync.v",
    "build/eco/src/rtl/fme_window.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/fme_model_pkg.sv",
      "build/eco/src/tb/fme_bench_pkg.sv",
      "build/eco/src/tb/abakan_fme_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl"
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
      "+test=reset",
      "+test=directoff"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/fme_model_pkg.sv",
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
