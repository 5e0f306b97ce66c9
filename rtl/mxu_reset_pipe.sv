// Reset input and release

module mxu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic run
);

  // Register the reset input
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset_n = reset_n_q;

  // Follow the spine and tile reset registers
  logic spine_release_q;
  logic tile_release_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      spine_release_q <= 1'b0;
      tile_release_q <= 1'b0;
    end else begin
      spine_release_q <= 1'b1;
      tile_release_q <= spine_release_q;
    end
  end

  assign run = tile_release_q;

endmodule
