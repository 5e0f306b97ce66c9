// Completion queue

module mxu_completion
  import mxu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         rst_n,
  input  logic [3:0]                   push_valid,
  input  logic [3:0][TAG_BITS-1:0]     push_tag,
  output logic                         cpl_valid,
  output logic [TAG_BITS-1:0]          cpl_tag
);

  // Hold the waiting tags
  logic [COMPLETION_DEPTH-1:0][TAG_BITS-1:0] tags_q;
  logic [3:0]                                head_q;
  logic [3:0]                                tail_q;
  logic [4:0]                                count_q;
  logic                                      out_valid_q;
  logic [TAG_BITS-1:0]                       out_tag_q;

  // Bypass the queue when empty
  logic       bypass;
  logic [1:0] first;
  logic [3:0] stored;

  assign bypass = (count_q == 5'd0) & (|push_valid);

  always_comb begin
    first = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (push_valid[k]) begin
        first = 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      stored[k] = push_valid[k] & ~(bypass & (first == 2'(k)));
    end
  end

  // Append the other pushes
  logic [3:0][3:0] position;
  logic [2:0]      stored_count;

  always_comb begin
    stored_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      position[k] = tail_q + 4'(stored_count);
      stored_count = stored_count + 3'(stored[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (stored[k]) begin
        tags_q[position[k]] <= push_tag[k];
      end
    end
  end

  // Return one tag a cycle
  logic pop;

  assign pop = count_q != 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      head_q <= head_q + 4'(pop);
      tail_q <= tail_q + 4'(stored_count);
      count_q <= count_q - 5'(pop) + 5'(stored_count);
      out_valid_q <= rst_n & (pop | bypass);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_tag_q <= tags_q[head_q];
    end else if (bypass) begin
      out_tag_q <= push_tag[first];
    end
  end

  assign cpl_valid = out_valid_q;
  assign cpl_tag = out_tag_q;

  // Check the depth
  assert property (@(posedge clk) disable iff (!reset_n) count_q - 5'(pop) + 5'(stored_count) <= 5'(COMPLETION_DEPTH))
    else $error("completion queue overflow");

endmodule
