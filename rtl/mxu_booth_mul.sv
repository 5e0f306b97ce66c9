// Radix-4 Booth multiplier array

module mxu_booth_mul (
  input  logic [2:0]  negative,
  input  logic [3:0]  single,
  input  logic [3:0]  double,
  input  logic [6:0]  fraction,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  logic [15:0] rows [6];
  logic [7:0]  multiplicand;
  logic [3:0]  digit_negative;

  // Restore the hidden bits
  assign multiplicand = {1'b1, fraction};
  assign digit_negative = {1'b1, negative};

  // Select the partial products of digits 0 to 3
  // Each row carries its sign bit inverted, and the constant 0x5600 adds back the missing sign extension.
  for (genvar k = 0; k < 4; k++) begin : gen_row
    logic [8:0] magnitude;
    logic [8:0] selected;

    assign magnitude = ({9{single[k]}} & {1'b0, multiplicand}) | ({9{double[k]}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {9{digit_negative[k]}};
    assign rows[k] = 16'({~digit_negative[k], selected}) << (2 * k);
  end

  // Add digit 4, which is +1
  assign rows[4] = {multiplicand, 8'h00};

  // Add the increments of negative rows and the sign constant
  // Digit 3 is always negative, so its increment is bit 6 of the constant.
  assign rows[5] = 16'h5640 | {11'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // Compress six rows to two
  logic [15:0] first_sum;
  logic [15:0] first_carry;
  logic [15:0] second_sum;
  logic [15:0] second_carry;
  logic [15:0] third_sum;
  logic [15:0] third_carry;

  mxu_dpu_compress #(.WIDTH(16)) compress_first (
    .first (rows[0]),
    .second(rows[1]),
    .third (rows[2]),
    .sum   (first_sum),
    .carry (first_carry)
  );

  mxu_dpu_compress #(.WIDTH(16)) compress_second (
    .first (rows[3]),
    .second(rows[4]),
    .third (rows[5]),
    .sum   (second_sum),
    .carry (second_carry)
  );

  mxu_dpu_compress #(.WIDTH(16)) compress_third (
    .first (first_sum),
    .second(first_carry),
    .third (second_sum),
    .sum   (third_sum),
    .carry (third_carry)
  );

  mxu_dpu_compress #(.WIDTH(16)) compress_fourth (
    .first (third_sum),
    .second(third_carry),
    .third (second_carry),
    .sum   (sum),
    .carry (carry)
  );

endmodule
