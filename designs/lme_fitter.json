{
  "top": "lme_fitter",
  "files": [
    "rtl/lme_clock_gate.sv",
    "rtl/lme_sram_128x64.sv",
    "rtl/lme_fit_clamp.sv",
    "rtl/lme_fit_csa.sv",
    "rtl/lme_fit_ctrl.sv",
    "rtl/lme_fit_divide.sv",
    "rtl/lme_fit_hist.sv",
    "rtl/lme_fit_mac.sv",
    "rtl/lme_fit_moments.sv",
    "rtl/lme_fit_solve.sv",
    "rtl/lme_fit_split.sv",
    "rtl/lme_fit_write.sv",
    "rtl/lme_fitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "basenji_lme_tb",
    "files": [
      "rtl/lme_sync.sv",
      "rtl/lme_reset_sync.sv",
      "rtl/lme_sram_256x64.sv",
      "rtl/lme_rf_128x64.sv",
      "rtl/lme_ingest.sv",
      "rtl/lme_ingest_stage.sv",
      "rtl/lme_lane.sv",
      "rtl/lme_lane_blend.sv",
      "rtl/lme_lane_composite.sv",
      "rtl/lme_lane_ctrl.sv",
      "rtl/lme_lane_filter.sv",
      "rtl/lme_lane_output.sv",
      "rtl/lme_lane_warp.sv",
      "rtl/lme_lane_write.sv",
      "rtl/lme_merge_stage.sv",
      "rtl/lme_output.sv",
      "rtl/lme_param_select.sv",
      "rtl/lme_param_stage.sv",
      "rtl/lme_reg_port.sv",
      "rtl/lme_regfile.sv",
      "rtl/lme_reset_pipe.sv",
      "rtl/basenji_lme.sv",
      "tb/basenji_lme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_fitter",
    "plusargs": [
      "+test=workload",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lme_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lme_fitter.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
