// Four-term BF16 dot-product unit

module mxu_dpu (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        broadcast_enable,
  input  logic        d1_enable,
  input  logic        d2_enable,
  input  logic        d3_enable,
  input  logic        d4_enable,
  input  logic        d5_enable,
  input  logic        wb_enable,
  input  logic [63:0] broadcast,
  input  logic [63:0] a_data,
  input  logic [31:0] c_data,
  output logic [31:0] result
);

  // Gate each stage group
  logic broadcast_clk;
  logic d1_clk;
  logic d2_clk;
  logic d3_clk;
  logic d4_clk;
  logic d5_clk;
  logic wb_clk;

  mxu_clock_gate gate_broadcast (
    .clk        (clk),
    .enable     (broadcast_enable),
    .test_enable(test_enable),
    .gated_clk  (broadcast_clk)
  );

  mxu_clock_gate gate_d1 (
    .clk        (clk),
    .enable     (d1_enable),
    .test_enable(test_enable),
    .gated_clk  (d1_clk)
  );

  mxu_clock_gate gate_d2 (
    .clk        (clk),
    .enable     (d2_enable),
    .test_enable(test_enable),
    .gated_clk  (d2_clk)
  );

  mxu_clock_gate gate_d3 (
    .clk        (clk),
    .enable     (d3_enable),
    .test_enable(test_enable),
    .gated_clk  (d3_clk)
  );

  mxu_clock_gate gate_d4 (
    .clk        (clk),
    .enable     (d4_enable),
    .test_enable(test_enable),
    .gated_clk  (d4_clk)
  );

  mxu_clock_gate gate_d5 (
    .clk        (clk),
    .enable     (d5_enable),
    .test_enable(test_enable),
    .gated_clk  (d5_clk)
  );

  mxu_clock_gate gate_wb (
    .clk        (clk),
    .enable     (wb_enable),
    .test_enable(test_enable),
    .gated_clk  (wb_clk)
  );

  // B input register
  logic [63:0] b_q;

  always_ff @(posedge broadcast_clk) begin
    b_q <= broadcast;
  end

  // RD stage

  // Unpack the BF16 operands
  logic [3:0]      a_sign;
  logic [3:0][7:0] a_exponent;
  logic [3:0][6:0] a_fraction;
  logic [3:0]      b_sign;
  logic [3:0][7:0] b_exponent;
  logic [3:0][6:0] b_fraction;

  for (genvar m = 0; m < 4; m++) begin : gen_unpack
    assign a_sign[m] = a_data[16*m+15];
    assign a_exponent[m] = a_data[16*m+14 -: 8];
    assign a_fraction[m] = a_data[16*m+6 -: 7];
    assign b_sign[m] = b_q[16*m+15];
    assign b_exponent[m] = b_q[16*m+14 -: 8];
    assign b_fraction[m] = b_q[16*m+6 -: 7];
  end

  // Classify the operands
  logic [3:0] a_zero;
  logic [3:0] a_infinite;
  logic [3:0] a_nan;
  logic [3:0] b_zero;
  logic [3:0] b_infinite;
  logic [3:0] b_nan;

  for (genvar m = 0; m < 4; m++) begin : gen_classify
    assign a_zero[m] = a_exponent[m] == 8'h00;
    assign a_infinite[m] = a_exponent[m] == 8'hFF && a_fraction[m] == 7'h00;
    assign a_nan[m] = a_exponent[m] == 8'hFF && a_fraction[m] != 7'h00;
    assign b_zero[m] = b_exponent[m] == 8'h00;
    assign b_infinite[m] = b_exponent[m] == 8'hFF && b_fraction[m] == 7'h00;
    assign b_nan[m] = b_exponent[m] == 8'hFF && b_fraction[m] != 7'h00;
  end

  // Classify the addend
  logic        c_sign;
  logic [7:0]  c_exponent;
  logic [22:0] c_fraction;
  logic        c_zero;
  logic        c_infinite;
  logic        c_nan;

  assign c_sign = c_data[31];
  assign c_exponent = c_data[30:23];
  assign c_fraction = c_data[22:0];
  assign c_zero = c_exponent == 8'h00;
  assign c_infinite = c_exponent == 8'hFF && c_fraction == 23'h0;
  assign c_nan = c_exponent == 8'hFF && c_fraction != 23'h0;

  // Add the product exponents
  logic [3:0][8:0] product_exponent;
  logic [3:0]      product_sign;
  logic [3:0]      product_zero;
  logic [3:0]      product_infinite;
  logic [3:0]      product_invalid;

  for (genvar m = 0; m < 4; m++) begin : gen_product_exponent
    assign product_exponent[m] = {1'b0, a_exponent[m]} + {1'b0, b_exponent[m]};
    assign product_sign[m] = a_sign[m] ^ b_sign[m];
    assign product_zero[m] = a_zero[m] | b_zero[m];
    assign product_infinite[m] = a_infinite[m] | b_infinite[m];
    assign product_invalid[m] = a_nan[m] | b_nan[m] | (product_infinite[m] & product_zero[m]);
  end

  // Bias the addend exponent like a product exponent
  // A product's top bit weighs 2 to the exponent sum less 253, so the addend, biased by 127, gets 126 added.
  // Terms 0 to 3 are the products and term 4 is the addend.
  logic [4:0][8:0] term_exponent;
  logic [4:0]      term_zero;
  logic [4:0]      term_sign;

  assign term_exponent[3:0] = product_exponent;
  assign term_exponent[4] = {1'b0, c_exponent} + 9'd126;
  assign term_zero = {c_zero, product_zero};
  assign term_sign = {c_sign, product_sign};

  // Find the special results
  logic infinite_positive;
  logic infinite_negative;
  logic special_nan;
  logic special_infinite;
  logic negative_zero;

  assign infinite_positive = |(product_infinite & ~product_sign) | (c_infinite & ~c_sign);
  assign infinite_negative = |(product_infinite & product_sign) | (c_infinite & c_sign);
  assign special_nan = |product_invalid | c_nan | (infinite_positive & infinite_negative);
  assign special_infinite = infinite_positive | infinite_negative;

  // Note the sign of an all-zero sum
  assign negative_zero = &(term_zero & term_sign);

  // Recode the A significands
  logic [3:0][2:0] digit_negative;
  logic [3:0][3:0] digit_single;
  logic [3:0][3:0] digit_double;

  for (genvar m = 0; m < 4; m++) begin : gen_recode
    mxu_booth_recode recode (
      .fraction  (a_fraction[m]),
      .negative  (digit_negative[m]),
      .single    (digit_single[m]),
      .double    (digit_double[m])
    );
  end

  // Operand registers
  logic [3:0][2:0] d1_digit_negative;
  logic [3:0][3:0] d1_digit_single;
  logic [3:0][3:0] d1_digit_double;
  logic [3:0][6:0] d1_b_fraction;
  logic [4:0][8:0] d1_term_exponent;
  logic [4:0]      d1_term_zero;
  logic [4:0]      d1_term_sign;
  logic [22:0]     d1_c_fraction;
  logic            d1_special_nan;
  logic            d1_special_infinite;
  logic            d1_infinite_negative;
  logic            d1_negative_zero;

  always_ff @(posedge d1_clk) begin
    d1_digit_negative <= digit_negative;
    d1_digit_single <= digit_single;
    d1_digit_double <= digit_double;
    d1_b_fraction <= b_fraction;
    d1_term_exponent <= term_exponent;
    d1_term_zero <= term_zero;
    d1_term_sign <= term_sign;
    d1_c_fraction <= c_fraction;
    d1_special_nan <= special_nan;
    d1_special_infinite <= special_infinite;
    d1_infinite_negative <= infinite_negative;
    d1_negative_zero <= negative_zero;
  end

  // D1 stage

  // Form the partial products
  logic [3:0][15:0] partial_sum;
  logic [3:0][15:0] partial_carry;

  for (genvar m = 0; m < 4; m++) begin : gen_multiplier
    mxu_booth_mul multiplier (
      .negative    (d1_digit_negative[m]),
      .single      (d1_digit_single[m]),
      .double      (d1_digit_double[m]),
      .fraction    (d1_b_fraction[m]),
      .sum         (partial_sum[m]),
      .carry       (partial_carry[m])
    );
  end

  // Subtract every pair of term exponents
  logic [4:0][4:0][9:0] exponent_difference;

  for (genvar i = 0; i < 5; i++) begin : gen_difference_row
    for (genvar j = 0; j < 5; j++) begin : gen_difference
      assign exponent_difference[i][j] = {1'b0, d1_term_exponent[i]} - {1'b0, d1_term_exponent[j]};
    end
  end

  // Pick the largest exponent of the nonzero terms
  // Ties go to the lower term, so exactly one term is picked when any is nonzero.
  logic [4:0] term_largest;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      term_largest[i] = ~d1_term_zero[i];
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          term_largest[i] = term_largest[i] & (d1_term_zero[j] | exponent_difference[j][i][9]);
        end else if (j > i) begin
          term_largest[i] = term_largest[i] & (d1_term_zero[j] | ~exponent_difference[i][j][9]);
        end
      end
    end
  end

  // Take each term's distance below the largest
  logic [4:0][9:0] term_distance;
  logic [8:0]      largest_exponent;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      term_distance[i] = '0;
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          term_distance[i] = term_distance[i] | ({10{term_largest[j]}} & exponent_difference[j][i]);
        end
      end
    end
  end

  always_comb begin
    largest_exponent = '0;
    for (int i = 0; i < 5; i++) begin
      largest_exponent = largest_exponent | ({9{term_largest[i]}} & d1_term_exponent[i]);
    end
  end

  // Stage registers
  logic [3:0][15:0] d2_partial_sum;
  logic [3:0][15:4] d2_partial_carry_high;
  logic [3:0]       d2_partial_carry_bit2;
  logic [4:0][9:0]  d2_term_distance;
  logic [4:0]       d2_term_zero;
  logic [4:0]       d2_term_sign;
  logic [8:0]       d2_largest_exponent;
  logic [22:0]      d2_c_fraction;
  logic             d2_special_nan;
  logic             d2_special_infinite;
  logic             d2_infinite_negative;
  logic             d2_negative_zero;

  always_ff @(posedge d2_clk) begin
    d2_partial_sum <= partial_sum;
    for (int m = 0; m < 4; m++) begin
      d2_partial_carry_high[m] <= partial_carry[m][15:4];
      d2_partial_carry_bit2[m] <= partial_carry[m][2];
    end
    d2_term_distance <= term_distance;
    d2_term_zero <= d1_term_zero;
    d2_term_sign <= d1_term_sign;
    d2_largest_exponent <= largest_exponent;
    d2_c_fraction <= d1_c_fraction;
    d2_special_nan <= d1_special_nan;
    d2_special_infinite <= d1_special_infinite;
    d2_infinite_negative <= d1_infinite_negative;
    d2_negative_zero <= d1_negative_zero;
  end

  // D2 stage

  // Add the partial product rows
  // Bits 0, 1 and 3 of the carry row are always zero, so they have no register.
  logic [3:0][15:0] product;

  for (genvar m = 0; m < 4; m++) begin : gen_product
    assign product[m] = d2_partial_sum[m] + {d2_partial_carry_high[m], 1'b0, d2_partial_carry_bit2[m], 2'b00};
  end

  // Place each term in the window
  // The top bit of a term at the largest exponent lands on bit 44, under three bits of headroom.
  logic [4:0][44:0] term_placed;

  for (genvar m = 0; m < 4; m++) begin : gen_place_product
    assign term_placed[m] = {product[m], 29'h0};
  end

  assign term_placed[4] = {1'b1, d2_c_fraction, 21'h0};

  // Drop zero terms and terms below the window
  logic [4:0] term_gone;

  for (genvar i = 0; i < 5; i++) begin : gen_gone
    assign term_gone[i] = d2_term_zero[i] | d2_term_distance[i][9:6] != 4'h0;
  end

  // Shift right by the multiple of four of the distance
  logic [4:0][44:0] term_coarse;

  for (genvar i = 0; i < 5; i++) begin : gen_coarse_align
    assign term_coarse[i] = term_gone[i] ? 45'h0 : term_placed[i] >> {d2_term_distance[i][5:2], 2'h0};
  end

  // Complement the negative terms
  // The fine shift in D3 fills from the top with the sign, so it commutes with the complement.
  logic [4:0]       term_negative;
  logic [4:0][44:0] term_inverted;

  for (genvar i = 0; i < 5; i++) begin : gen_complement
    assign term_negative[i] = d2_term_sign[i] & ~term_gone[i];
    assign term_inverted[i] = term_coarse[i] ^ {45{term_negative[i]}};
  end

  // Subtract the bias and headroom from the largest exponent
  // The largest exponent is biased by 253, so the result exponent is this less the leading zeros.
  logic signed [9:0] exponent_base;

  assign exponent_base = 10'(d2_largest_exponent) - 10'd123;

  // Stage registers
  logic [4:0][44:0]  d3_term_inverted;
  logic [4:0][1:0]   d3_term_distance;
  logic [4:0]        d3_term_negative;
  logic signed [9:0] d3_exponent_base;
  logic              d3_special_nan;
  logic              d3_special_infinite;
  logic              d3_infinite_negative;
  logic              d3_negative_zero;

  always_ff @(posedge d3_clk) begin
    d3_term_inverted <= term_inverted;
    for (int i = 0; i < 5; i++) begin
      d3_term_distance[i] <= d2_term_distance[i][1:0];
    end
    d3_term_negative <= term_negative;
    d3_exponent_base <= exponent_base;
    d3_special_nan <= d2_special_nan;
    d3_special_infinite <= d2_special_infinite;
    d3_infinite_negative <= d2_infinite_negative;
    d3_negative_zero <= d2_negative_zero;
  end

  // D3 stage

  // Finish the shift with the sign filling from the top, truncating what falls out
  logic [4:0][48:0] term_row;

  for (genvar i = 0; i < 5; i++) begin : gen_fine_align
    logic signed [48:0] extended;

    assign extended = {{4{d3_term_negative[i]}}, d3_term_inverted[i]};
    assign term_row[i] = extended >>> d3_term_distance[i];
  end

  // Count the increments that finish the complements, less one
  // The missing one returns when the sum is taken as a difference in D4.
  logic [2:0]  negative_count;
  logic [48:0] increment_row;

  always_comb begin
    negative_count = '0;
    for (int i = 0; i < 5; i++) begin
      negative_count = negative_count + 3'(d3_term_negative[i]);
    end
  end

  assign increment_row = 49'(negative_count) - 49'd1;

  // Compress six rows to two
  logic [48:0] first_sum;
  logic [48:0] first_carry;
  logic [48:0] second_sum;
  logic [48:0] second_carry;
  logic [48:0] third_sum;
  logic [48:0] third_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] fourth_sum;
  logic [48:0] fourth_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  mxu_dpu_compress #(.WIDTH(49)) compress_first (
    .first (term_row[0]),
    .second(term_row[1]),
    .third (term_row[2]),
    .sum   (first_sum),
    .carry (first_carry)
  );

  mxu_dpu_compress #(.WIDTH(49)) compress_second (
    .first (term_row[3]),
    .second(term_row[4]),
    .third (increment_row),
    .sum   (second_sum),
    .carry (second_carry)
  );

  mxu_dpu_compress #(.WIDTH(49)) compress_third (
    .first (first_sum),
    .second(first_carry),
    .third (second_sum),
    .sum   (third_sum),
    .carry (third_carry)
  );

  mxu_dpu_compress #(.WIDTH(49)) compress_fourth (
    .first (third_sum),
    .second(third_carry),
    .third (second_carry),
    .sum   (fourth_sum),
    .carry (fourth_carry)
  );

  // Stage registers
  // Bit 48 of the sum row repeats bit 47, bit 48 of the carry row is its complement, and the two low
  // carry bits are always zero, so these have no register.
  logic [47:0]       d4_fourth_sum;
  logic [47:2]       d4_fourth_carry;
  logic signed [9:0] d4_exponent_base;
  logic              d4_special_nan;
  logic              d4_special_infinite;
  logic              d4_infinite_negative;
  logic              d4_negative_zero;

  always_ff @(posedge d4_clk) begin
    d4_fourth_sum <= fourth_sum[47:0];
    d4_fourth_carry <= fourth_carry[47:2];
    d4_exponent_base <= d3_exponent_base;
    d4_special_nan <= d3_special_nan;
    d4_special_infinite <= d3_special_infinite;
    d4_infinite_negative <= d3_infinite_negative;
    d4_negative_zero <= d3_negative_zero;
  end

  // D4 stage

  // Take the sum as a difference, so that both signs share one carry network
  // The rows add to the sum less one, and subtracting the inverted carry row adds that one back.
  logic [48:0] minuend;
  logic [48:0] subtrahend;
  logic [48:0] window_sum;
  logic [47:0] window_negated;
  logic        sum_sign;
  logic [47:0] magnitude;
  logic        sum_zero;

  assign minuend = {d4_fourth_sum[47], d4_fourth_sum};
  assign subtrahend = {d4_fourth_sum[47], ~d4_fourth_carry, 2'b11};
  assign window_sum = minuend - subtrahend;
  assign window_negated = 48'(subtrahend - minuend);
  assign sum_sign = window_sum[48];
  assign magnitude = sum_sign ? window_negated : window_sum[47:0];
  assign sum_zero = minuend == subtrahend;

  // Prepare the exponent range checks against the leading zero count
  // The count is at most 47, so only a base within 0 to 63, or within 255 to 318 for overflow, needs a compare.
  logic high_always;
  logic high_compare;
  logic base_negative;
  logic base_small;

  assign high_always = d4_exponent_base > 10'sd318;
  assign high_compare = d4_exponent_base >= 10'sd255 && d4_exponent_base <= 10'sd318;
  assign base_negative = d4_exponent_base < 10'sd0;
  assign base_small = d4_exponent_base >= 10'sd0 && d4_exponent_base <= 10'sd63;

  // Stage registers
  logic [47:0] d5_magnitude;
  logic        d5_sum_sign;
  logic        d5_sum_zero;
  logic [7:0]  d5_exponent_base;
  logic        d5_high_always;
  logic        d5_high_compare;
  logic        d5_base_negative;
  logic        d5_base_small;
  logic        d5_special_nan;
  logic        d5_special_infinite;
  logic        d5_infinite_negative;
  logic        d5_negative_zero;

  always_ff @(posedge d5_clk) begin
    d5_magnitude <= magnitude;
    d5_sum_sign <= sum_sign;
    d5_sum_zero <= sum_zero;
    d5_exponent_base <= d4_exponent_base[7:0];
    d5_high_always <= high_always;
    d5_high_compare <= high_compare;
    d5_base_negative <= base_negative;
    d5_base_small <= base_small;
    d5_special_nan <= d4_special_nan;
    d5_special_infinite <= d4_special_infinite;
    d5_infinite_negative <= d4_infinite_negative;
    d5_negative_zero <= d4_negative_zero;
  end

  // D5 stage

  // Count the leading zeros
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd47;
    for (int k = 0; k < 48; k++) begin
      if (d5_magnitude[k]) begin
        leading_zeros = 6'(47 - k);
      end
    end
  end

  // Normalize by the even part of the count
  // Bit 47 is dropped, as it is either the leading one or a zero above it.
  logic [46:0] coarse_normalized;

  assign coarse_normalized = 47'(d5_magnitude << {leading_zeros[5:1], 1'b0});

  // Classify the exponent range before rounding
  // A one in the top n + 1 bits of the magnitude means a count of n or less, so masks compare the count beside
  // the count itself, with n the base, or the base less 255 for overflow.
  logic [47:0] margin_mask;
  logic [47:0] base_mask;
  logic [47:0] below_base_mask;
  logic        exponent_high;
  logic        exponent_low;
  logic        exponent_zero;

  assign margin_mask = ~(48'hFFFF_FFFF_FFFF >> 7'(d5_exponent_base + 8'd2));
  assign base_mask = ~(48'hFFFF_FFFF_FFFF >> ({1'b0, d5_exponent_base[5:0]} + 7'd1));
  assign below_base_mask = ~(48'hFFFF_FFFF_FFFF >> d5_exponent_base[5:0]);

  assign exponent_high = d5_high_always | (d5_high_compare & (d5_magnitude & margin_mask) != 48'h0);
  assign exponent_low = d5_base_negative | (d5_base_small & (d5_magnitude & base_mask) == 48'h0);
  assign exponent_zero = d5_base_small & (d5_magnitude & base_mask) != 48'h0 & (d5_magnitude & below_base_mask) == 48'h0;

  // Stage registers
  logic [46:0] wb_coarse_normalized;
  logic [5:0]  wb_leading_zeros;
  logic [7:0]  wb_exponent_base;
  logic        wb_exponent_high;
  logic        wb_exponent_low;
  logic        wb_exponent_zero;
  logic        wb_sum_sign;
  logic        wb_sum_zero;
  logic        wb_special_nan;
  logic        wb_special_infinite;
  logic        wb_infinite_negative;
  logic        wb_negative_zero;

  always_ff @(posedge wb_clk) begin
    wb_coarse_normalized <= coarse_normalized;
    wb_leading_zeros <= leading_zeros;
    wb_exponent_base <= d5_exponent_base;
    wb_exponent_high <= exponent_high;
    wb_exponent_low <= exponent_low;
    wb_exponent_zero <= exponent_zero;
    wb_sum_sign <= d5_sum_sign;
    wb_sum_zero <= d5_sum_zero;
    wb_special_nan <= d5_special_nan;
    wb_special_infinite <= d5_special_infinite;
    wb_infinite_negative <= d5_infinite_negative;
    wb_negative_zero <= d5_negative_zero;
  end

  // WB stage

  // Finish the normalization, dropping the leading one
  logic [46:0] normalized;

  assign normalized = 47'(wb_coarse_normalized << wb_leading_zeros[0]);

  // Round to nearest even
  logic guard;
  logic sticky;
  logic round_up;
  logic fraction_full;

  assign guard = normalized[23];
  assign sticky = normalized[22:0] != 23'h0;
  assign round_up = guard & (sticky | normalized[24]);
  assign fraction_full = &normalized[46:24];

  // Compute the exponent before rounding
  // Only its low eight bits matter here, since the range checks are done.
  logic [7:0] unrounded_exponent;

  assign unrounded_exponent = wb_exponent_base - {2'b00, wb_leading_zeros};

  // Add the rounding into exponent and fraction together
  // A carry out of the fraction raises the exponent, and from 254 it gives exactly the infinity pattern.
  logic [30:0] rounded;

  assign rounded = {unrounded_exponent, normalized[46:24]} + 31'(round_up);

  // Flush results whose rounded exponent is zero or below
  logic underflow;

  assign underflow = wb_exponent_low | (wb_exponent_zero & ~(fraction_full & round_up));

  // Pack the result
  always_comb begin
    if (wb_special_nan) begin
      result = 32'h7FC00000;
    end else if (wb_special_infinite) begin
      result = {wb_infinite_negative, 31'h7F800000};
    end else if (wb_sum_zero) begin
      result = {wb_negative_zero, 31'h0};
    end else if (wb_exponent_high) begin
      result = {wb_sum_sign, 31'h7F800000};
    end else if (underflow) begin
      result = {wb_sum_sign, 31'h0};
    end else begin
      result = {wb_sum_sign, rounded};
    end
  end

endmodule
