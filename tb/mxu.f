rtl/mxu_pkg.sv
rtl/mxu_clock_gate.sv
rtl/mxu_booth_recode.sv
rtl/mxu_booth_mul.sv
rtl/mxu_dpu_compress.sv
rtl/mxu_dpu.sv
rtl/mxu_regfile.sv
rtl/mxu_tile_ctrl.sv
rtl/mxu_tile.sv
rtl/mxu_reset_pipe.sv
rtl/mxu_op_queue.sv
rtl/mxu_config.sv
rtl/mxu_load_unit.sv
rtl/mxu_scoreboard.sv
rtl/mxu_sequencer.sv
rtl/mxu_gather.sv
rtl/mxu_spine.sv
rtl/mxu_store_queue.sv
rtl/mxu_completion.sv
rtl/mxu_fabric_stage.sv
rtl/mxu.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/mxu_tb.sv
