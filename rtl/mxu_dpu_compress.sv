// Carry-save adder row

module mxu_dpu_compress #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = first ^ second ^ third;

  // Drop the carry out of the top bit, since the sums are modular
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
