// Configuration registers

module mxu_config #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             apply,
  input  logic [4:0]       operands,
  input  logic [15:0]      mask,
  output logic [1:0]       k_quads_m1,
  output logic [2:0]       c_pairs_m1,
  output logic [LANES-1:0] lane_enable
);

  // Drop the mask bits of absent lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] mask_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mask_unused = mask;

  localparam logic [1:0] MAXIMUM_K_QUADS_M1 = 2'(LANES / 4 - 1);

  // Clip the k-quads to the lanes present
  logic [1:0] k_quads_clipped;

  if (LANES / 4 == 4) begin : gen_full
    assign k_quads_clipped = operands[1:0];
  end else begin : gen_clip
    assign k_quads_clipped = (operands[1:0] > MAXIMUM_K_QUADS_M1) ? MAXIMUM_K_QUADS_M1 : operands[1:0];
  end

  // Apply a configuration packet
  logic [1:0]       k_quads_m1_q;
  logic [2:0]       c_pairs_m1_q;
  logic [LANES-1:0] lane_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      k_quads_m1_q <= MAXIMUM_K_QUADS_M1;
      c_pairs_m1_q <= 3'd7;
      lane_enable_q <= '1;
    end else if (apply) begin
      k_quads_m1_q <= k_quads_clipped;
      c_pairs_m1_q <= operands[4:2];
      lane_enable_q <= mask[LANES-1:0];
    end
  end

  assign k_quads_m1 = k_quads_m1_q;
  assign c_pairs_m1 = c_pairs_m1_q;
  assign lane_enable = lane_enable_q;

endmodule
