{
  "top": "rpo_lane",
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
    "rtl/rpo_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpo_lane_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/rpo_model_pkg.sv",
      "tb/rpo_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=scores +seed=1",
      "+test=timing +seed=2",
      "+test=clean +seed=3",
      "+test=bank +seed=4",
      "+test=reset +seed=5",
      "+test=known +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rpo_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rpo_lane.tcl",
    "sdc": [
      "constraints/rpo_lane_func.sdc"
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