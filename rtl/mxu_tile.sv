// Lane tile

module mxu_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         ctl_step_valid,
  input  logic [3:0]   ctl_a_pair,
  input  logic [3:0]   ctl_c_pair,
  input  logic         ctl_rdo_valid,
  input  logic [4:0]   ctl_rdo_addr,
  input  logic         ctl_stall,
  input  logic         ctl_lane_en,
  input  logic [127:0] bcst_data,
  input  logic         ldw_valid,
  input  logic [4:0]   ldw_addr,
  input  logic [31:0]  ldw_data,
  output logic [31:0]  rdo_data
);

  // Leave the scan chains to the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 2'b00;

  // Control
  logic [1:0]  regfile_reset_n;
  logic [1:0][15:0] a_select_low;
  logic [1:0][15:0] a_select_high;
  logic [1:0][15:0] c_select_low;
  logic [1:0][15:0] c_select_high;
  logic [1:0][31:0] read_out_select;
  logic        read_out_enable;
  logic        broadcast_enable;
  logic        d1_enable;
  logic        d2_enable;
  logic        d3_enable;
  logic        d4_enable;
  logic        d5_enable;
  logic        wb_enable;
  logic [15:0] c_pair_write;

  mxu_tile_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .ctl_step_valid  (ctl_step_valid),
    .ctl_a_pair      (ctl_a_pair),
    .ctl_c_pair      (ctl_c_pair),
    .ctl_rdo_valid   (ctl_rdo_valid),
    .ctl_rdo_addr    (ctl_rdo_addr),
    .ctl_stall       (ctl_stall),
    .ctl_lane_en     (ctl_lane_en),
    .regfile_reset_n (regfile_reset_n),
    .a_select_low    (a_select_low),
    .a_select_high   (a_select_high),
    .c_select_low    (c_select_low),
    .c_select_high   (c_select_high),
    .read_out_select (read_out_select),
    .read_out_enable (read_out_enable),
    .broadcast_enable(broadcast_enable),
    .d1_enable       (d1_enable),
    .d2_enable       (d2_enable),
    .d3_enable       (d3_enable),
    .d4_enable       (d4_enable),
    .d5_enable       (d5_enable),
    .wb_enable       (wb_enable),
    .c_pair_write    (c_pair_write)
  );

  // Register file
  logic [63:0] a_data;
  logic [63:0] c_data;
  logic [31:0] even_result;
  logic [31:0] odd_result;

  mxu_regfile u_regfile (
    .clk            (clk),
    .reset_n        (regfile_reset_n),
    .test_enable    (scan_en),
    .a_select_low   (a_select_low),
    .a_select_high  (a_select_high),
    .c_select_low   (c_select_low),
    .c_select_high  (c_select_high),
    .read_out_select(read_out_select),
    .read_out_enable(read_out_enable),
    .c_pair_write   (c_pair_write),
    .c_even_data    (even_result),
    .c_odd_data     (odd_result),
    .ldw_valid      (ldw_valid),
    .ldw_addr       (ldw_addr),
    .ldw_data       (ldw_data),
    .a_data         (a_data),
    .c_data         (c_data),
    .read_out_data  (rdo_data)
  );

  // Split the B block by column
  // Even BF16 slots belong to the even C column and odd slots to the odd one.
  logic [63:0] even_broadcast;
  logic [63:0] odd_broadcast;

  for (genvar m = 0; m < 4; m++) begin : gen_split
    assign even_broadcast[16*m +: 16] = bcst_data[32*m +: 16];
    assign odd_broadcast[16*m +: 16] = bcst_data[32*m+16 +: 16];
  end

  // Dot-product units
  mxu_dpu u_dpu0 (
    .clk             (clk),
    .test_enable     (scan_en),
    .broadcast_enable(broadcast_enable),
    .d1_enable       (d1_enable),
    .d2_enable       (d2_enable),
    .d3_enable       (d3_enable),
    .d4_enable       (d4_enable),
    .d5_enable       (d5_enable),
    .wb_enable       (wb_enable),
    .broadcast       (even_broadcast),
    .a_data          (a_data),
    .c_data          (c_data[31:0]),
    .result          (even_result)
  );

  mxu_dpu u_dpu1 (
    .clk             (clk),
    .test_enable     (scan_en),
    .broadcast_enable(broadcast_enable),
    .d1_enable       (d1_enable),
    .d2_enable       (d2_enable),
    .d3_enable       (d3_enable),
    .d4_enable       (d4_enable),
    .d5_enable       (d5_enable),
    .wb_enable       (wb_enable),
    .broadcast       (odd_broadcast),
    .a_data          (a_data),
    .c_data          (c_data[63:32]),
    .result          (odd_result)
  );

endmodule
