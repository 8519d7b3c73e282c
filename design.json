{
  "top": "sac",
  "files": [
    "rtl/sac_carry_save.sv",
    "rtl/sac_carry_save_tree.sv",
    "rtl/sac_clock_gate.sv",
    "rtl/sac_config.sv",
    "rtl/sac_exp_table.sv",
    "rtl/sac_group_sum.sv",
    "rtl/sac_input.sv",
    "rtl/sac_lane.sv",
    "rtl/sac_lane_array.sv",
    "rtl/sac_layernorm.sv",
    "rtl/sac_ram_256x32.sv",
    "rtl/sac_ram_64x256.sv",
    "rtl/sac_recip_table.sv",
    "rtl/sac_regfile_64x64.sv",
    "rtl/sac_regport.sv",
    "rtl/sac_requant.sv",
    "rtl/sac_reset_sync.sv",
    "rtl/sac_rsqrt_table.sv",
    "rtl/sac_score.sv",
    "rtl/sac_sequencer.sv",
    "rtl/sac_softmax.sv",
    "rtl/sac_sync.sv",
    "rtl/sac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sac_tb",
    "files": [
      "tb/sac_tb_pkg.sv",
      "tb/sac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=framing",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=thresholds",
      "+test=saturation",
      "+test=defaults"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/sac_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sac_func.sdc"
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
