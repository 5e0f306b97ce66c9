rtl/mxu_clock_gate.sv
rtl/mxu_booth_recode.sv
rtl/mxu_booth_mul.sv
rtl/mxu_dpu_compress.sv
rtl/mxu_dpu.sv
rtl/mxu_regfile.sv
rtl/mxu_tile_ctrl.sv
rtl/mxu_tile.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/mxu_tile_tb.sv
