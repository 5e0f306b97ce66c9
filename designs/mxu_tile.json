{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_booth_recode.sv",
    "rtl/mxu_booth_mul.sv",
    "rtl/mxu_dpu_compress.sv",
    "rtl/mxu_dpu.sv",
    "rtl/mxu_regfile.sv",
    "rtl/mxu_tile_ctrl.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mxu_tile_tb",
    "files": ["tb/mxu_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/dpu"],
    "seconds": 20,
    "plusargs": ["+test=dpu", "+test=freeze", "+test=lane_disable", "+test=regfile"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_arith.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/mxu_tile/config.mk", "sdc": ["constraints/mxu_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
