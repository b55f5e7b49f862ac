{
  "top": "cerise_rpo",
  "files": [
    "rtl/rpo_pkg.sv",
    "rtl/rpo_clock_gate.sv",
    "rtl/rpo_sample_bank.sv",
    "rtl/rpo_target_ram.sv",
    "rtl/rpo_lane_unpack.sv",
    "rtl/rpo_gain_bias.sv",
    "rtl/rpo_fir.sv",
    "rtl/rpo_branch_metric.sv",
    "rtl/rpo_acs.sv",
    "rtl/rpo_sova.sv",
    "rtl/rpo_score.sv",
    "rtl/rpo_lane_ctrl.sv",
    "rtl/rpo_lane.sv",
    "rtl/rpo_sync.sv",
    "rtl/rpo_reset_sync.sv",
    "rtl/rpo_cdc_handshake.sv",
    "rtl/rpo_apb_regs.sv",
    "rtl/rpo_frontend.sv",
    "rtl/rpo_replay.sv",
    "rtl/rpo_search.sv",
    "rtl/rpo_result.sv",
    "rtl/cerise_rpo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cerise_rpo_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/rpo_model_pkg.sv",
      "tb/cerise_rpo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=second_review",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rpo_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "rpo_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/cerise_rpo.tcl",
    "sdc": [
      "constraints/cerise_rpo_func.sdc"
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