// Radix-4 Booth recoder

module mxu_booth_recode (
  input  logic [6:0] fraction,
  output logic [2:0] negative,
  output logic [3:0] single,
  output logic [3:0] double
);

  logic [8:0] bits;

  // Restore the hidden bit and append the implied zero below bit 0
  assign bits = {1'b1, fraction, 1'b0};

  // Recode digits 0 to 3
  // With the hidden bit set, digit 3 is always negative or zero and digit 4 is always +1, so both signs are left to the multiplier.
  for (genvar k = 0; k < 4; k++) begin : gen_digit
    logic high;
    logic middle;
    logic low;

    assign high = bits[2*k+2];
    assign middle = bits[2*k+1];
    assign low = bits[2*k];
    assign single[k] = middle ^ low;
    assign double[k] = (high & ~middle & ~low) | (~high & middle & low);

    if (k < 3) begin : gen_sign
      assign negative[k] = high;
    end
  end

endmodule
