{
  "top": "mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_booth_recode.sv",
    "rtl/mxu_booth_mul.sv",
    "rtl/mxu_dpu_compress.sv",
    "rtl/mxu_dpu.sv",
    "rtl/mxu_regfile.sv",
    "rtl/mxu_tile_ctrl.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_reset_pipe.sv",
    "rtl/mxu_op_queue.sv",
    "rtl/mxu_config.sv",
    "rtl/mxu_load_unit.sv",
    "rtl/mxu_scoreboard.sv",
    "rtl/mxu_sequencer.sv",
    "rtl/mxu_gather.sv",
    "rtl/mxu_spine.sv",
    "rtl/mxu_store_queue.sv",
    "rtl/mxu_completion.sv",
    "rtl/mxu_fabric_stage.sv",
    "rtl/mxu.sv"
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
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_ab",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arith",
      "+test=review_r1",
      "+test=review_r2",
      "+test=review_r4",
      "+test=reset_mid",
      "+test=stall",
      "+test=config_keep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu/config.mk",
    "sdc": [
      "constraints/mxu.func.sdc"
    ]
  },
  "goal": {
    "figure": "mac_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
