// Fabric bus register stage

module mxu_fabric_stage (
  input  logic         clk,
  input  logic [287:0] fab_in,
  output logic [287:0] fab_out
);

  // Register the fill bus
  logic [287:0] fabric_q;

  always_ff @(posedge clk) begin
    fabric_q <= fab_in;
  end

  assign fab_out = fabric_q;

endmodule
