// Gather and staging of the B block

module mxu_gather #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                quad_capture,
  input  logic [1:0]          quad,
  input  logic                stage_capture,
  input  logic [32*LANES-1:0] read_out_data,
  output logic [127:0]        staging
);

  localparam int QUADS = LANES / 4;

  // Gate the select and staging clocks
  logic select_clk;
  logic staging_clk;

  mxu_clock_gate gate_select (
    .clk        (clk),
    .enable     (quad_capture | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  mxu_clock_gate gate_staging (
    .clk        (clk),
    .enable     (stage_capture | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  // Decode the quad once for every copy
  logic [QUADS-1:0] quad_onehot;

  always_comb begin
    quad_onehot = '0;
    for (int q = 0; q < QUADS; q++) begin
      quad_onehot[q] = quad == 2'(q);
    end
  end

  // Select and stage 16 bits per copy
  // Copy c serves half c%2 of the word from lane 4q + c/2. Each copy keeps
  // its own one-hot select, so the read-out wire meets one AND-OR level.
  for (genvar c = 0; c < 8; c++) begin : gen_copy
    logic [QUADS-1:0] quad_select_q;
    logic [15:0]      staging_q;
    logic [15:0]      gathered;

    always_ff @(posedge select_clk) begin
      quad_select_q <= quad_onehot;
    end

    always_comb begin
      gathered = '0;
      for (int q = 0; q < QUADS; q++) begin
        gathered = gathered | ({16{quad_select_q[q]}} & read_out_data[32*(4*q + c/2) + 16*(c%2) +: 16]);
      end
    end

    always_ff @(posedge staging_clk) begin
      staging_q <= gathered;
    end

    assign staging[16*c +: 16] = staging_q;
  end

endmodule
