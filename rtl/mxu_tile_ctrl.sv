// Lane tile control

module mxu_tile_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ctl_step_valid,
  input  logic [3:0]  ctl_a_pair,
  input  logic [3:0]  ctl_c_pair,
  input  logic        ctl_rdo_valid,
  input  logic [4:0]  ctl_rdo_addr,
  input  logic        ctl_stall,
  input  logic        ctl_lane_en,
  output logic [1:0]  regfile_reset_n,
  output logic [1:0][15:0] a_select_low,
  output logic [1:0][15:0] a_select_high,
  output logic [1:0][15:0] c_select_low,
  output logic [1:0][15:0] c_select_high,
  output logic [1:0][31:0] read_out_select,
  output logic        read_out_enable,
  output logic        broadcast_enable,
  output logic        d1_enable,
  output logic        d2_enable,
  output logic        d3_enable,
  output logic        d4_enable,
  output logic        d5_enable,
  output logic        wb_enable,
  output logic [15:0] c_pair_write
);

  // Reset input registers
  // The register file takes two copies, one for each half of its clock gates.
  logic       reset_n_q;
  logic [1:0] regfile_reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    regfile_reset_n_q <= {2{rst_n}};
  end

  assign regfile_reset_n = regfile_reset_n_q;

  // Stall input register and leaf copies
  // Each copy drives one group of loads, so that no stall flop drives more than 32 sinks.
  logic stall_q;
  logic stall_enable_q;
  logic stall_valid_q;
  logic stall_early_tag_q;
  logic stall_middle_tag_q;
  logic stall_late_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stall_q <= 1'b0;
      stall_enable_q <= 1'b0;
      stall_valid_q <= 1'b0;
      stall_early_tag_q <= 1'b0;
      stall_middle_tag_q <= 1'b0;
      stall_late_tag_q <= 1'b0;
    end else begin
      stall_q <= ctl_stall;
      stall_enable_q <= stall_q;
      stall_valid_q <= stall_q;
      stall_early_tag_q <= stall_q;
      stall_middle_tag_q <= stall_q;
      stall_late_tag_q <= stall_q;
    end
  end

  // Valid and lane enable input registers
  logic step_valid_q;
  logic read_out_valid_q;
  logic lane_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      step_valid_q <= 1'b0;
      read_out_valid_q <= 1'b0;
      lane_enable_q <= 1'b1;
    end else if (!stall_valid_q) begin
      step_valid_q <= ctl_step_valid;
      read_out_valid_q <= ctl_rdo_valid;
      lane_enable_q <= ctl_lane_en;
    end
  end

  // Select input registers
  // Each leaf quarter decodes from its own copy, so that no input flop feeds more than 16 decoders.
  logic            input_clk;
  logic [3:0][3:0] a_pair_q;
  logic [3:0][3:0] c_pair_q;
  logic [3:0][4:0] read_out_address_q;

  mxu_clock_gate gate_input (
    .clk        (clk),
    .enable     (~stall_enable_q | ~reset_n_q),
    .test_enable(test_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    a_pair_q <= {4{ctl_a_pair}};
    c_pair_q <= {4{ctl_c_pair}};
    read_out_address_q <= {4{ctl_rdo_addr}};
  end

  // Step select leaf copies
  // The pair selects are decoded one-hot, one copy per 16-bit quarter of a
  // pair, so that each flop drives 16 read gates and its scan successor.
  logic step_leaf_clk;
  logic [1:0][15:0] a_select_low_q;
  logic [1:0][15:0] a_select_high_q;
  logic [1:0][15:0] c_select_low_q;
  logic [1:0][15:0] c_select_high_q;

  mxu_clock_gate gate_step_leaf (
    .clk        (clk),
    .enable     ((step_valid_q & ~stall_enable_q) | ~reset_n_q),
    .test_enable(test_enable),
    .gated_clk  (step_leaf_clk)
  );

  always_ff @(posedge step_leaf_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int n = 0; n < 16; n++) begin
        a_select_low_q[copy][n] <= a_pair_q[copy] == 4'(n);
        a_select_high_q[copy][n] <= a_pair_q[copy+2] == 4'(n);
        c_select_low_q[copy][n] <= c_pair_q[copy] == 4'(n);
        c_select_high_q[copy][n] <= c_pair_q[copy+2] == 4'(n);
      end
    end
  end

  assign a_select_low = a_select_low_q;
  assign a_select_high = a_select_high_q;
  assign c_select_low = c_select_low_q;
  assign c_select_high = c_select_high_q;

  // Read-out select leaf copies
  // One copy per 16-bit half of the read-out, each decoded from two address copies.
  logic read_out_leaf_clk;
  logic [1:0][31:0] read_out_select_q;

  mxu_clock_gate gate_read_out_leaf (
    .clk        (clk),
    .enable     ((read_out_valid_q & ~stall_enable_q) | ~reset_n_q),
    .test_enable(test_enable),
    .gated_clk  (read_out_leaf_clk)
  );

  always_ff @(posedge read_out_leaf_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int r = 0; r < 16; r++) begin
        read_out_select_q[copy][r] <= read_out_address_q[copy] == 5'(r);
        read_out_select_q[copy][r+16] <= read_out_address_q[copy+2] == 5'(r + 16);
      end
    end
  end

  assign read_out_select = read_out_select_q;

  // Stage valid bits
  logic read_out_leaf_valid_q;
  logic rd_valid_q;
  logic d1_valid_q;
  logic d2_valid_q;
  logic d3_valid_q;
  logic d4_valid_q;
  logic d5_valid_q;
  logic wb_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_out_leaf_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      d1_valid_q <= 1'b0;
      d2_valid_q <= 1'b0;
      d3_valid_q <= 1'b0;
      d4_valid_q <= 1'b0;
      d5_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
    end else if (!stall_valid_q) begin
      read_out_leaf_valid_q <= read_out_valid_q;
      rd_valid_q <= step_valid_q;
      d1_valid_q <= rd_valid_q;
      d2_valid_q <= d1_valid_q;
      d3_valid_q <= d2_valid_q;
      d4_valid_q <= d3_valid_q;
      d5_valid_q <= d4_valid_q;
      wb_valid_q <= d5_valid_q;
    end
  end

  // Write-back tags
  logic [3:0] rd_tag_q;
  logic [3:0] d1_tag_q;
  logic [3:0] d2_tag_q;
  logic [3:0] d3_tag_q;
  logic [3:0] d4_tag_q;
  logic [3:0] d5_tag_q;
  logic [3:0] wb_tag_q;

  always_ff @(posedge clk) begin
    if (!stall_early_tag_q) begin
      rd_tag_q <= c_pair_q[0];
      d1_tag_q <= rd_tag_q;
      d2_tag_q <= d1_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_middle_tag_q) begin
      d3_tag_q <= d2_tag_q;
      d4_tag_q <= d3_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_late_tag_q) begin
      d5_tag_q <= d4_tag_q;
      wb_tag_q <= d5_tag_q;
    end
  end

  // Stage clock enables
  // Every gate opens during reset, so that reset reaches the registers behind it from any state.
  logic run;

  assign run = lane_enable_q & ~stall_enable_q;
  assign read_out_enable = (read_out_leaf_valid_q & ~stall_enable_q) | ~reset_n_q;
  assign broadcast_enable = (step_valid_q & run) | ~reset_n_q;
  assign d1_enable = (rd_valid_q & run) | ~reset_n_q;
  assign d2_enable = (d1_valid_q & run) | ~reset_n_q;
  assign d3_enable = (d2_valid_q & run) | ~reset_n_q;
  assign d4_enable = (d3_valid_q & run) | ~reset_n_q;
  assign d5_enable = (d4_valid_q & run) | ~reset_n_q;
  assign wb_enable = (d5_valid_q & run) | ~reset_n_q;

  // Decode the C pair write
  // A frozen write-back writes in the next cycle that is not frozen, and a disabled lane never writes.
  logic c_write;

  assign c_write = wb_valid_q & run;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      c_pair_write[n] = c_write & (wb_tag_q == 4'(n));
    end
  end

endmodule
