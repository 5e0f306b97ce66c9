// Store queue

module mxu_store_queue
  import mxu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  capture,
  input  logic                  write,
  input  logic [TAG_BITS-1:0]   write_tag,
  input  logic [32*LANES-1:0]   read_out_data,
  input  logic                  st_ready,
  output logic                  st_valid,
  output logic [32*LANES-1:0]   st_data,
  output logic                  pop,
  output logic                  done_valid,
  output logic [TAG_BITS-1:0]   done_tag
);

  // Capture the read-out at the west edge
  // The read-out crosses the tile array, so it ends in a plain register and
  // the queue and bypass select work from this copy a cycle later.
  logic                capture_clk;
  logic [32*LANES-1:0] capture_q;

  mxu_clock_gate gate_capture (
    .clk        (clk),
    .enable     (capture | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= read_out_data;
  end

  // Track the entries
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [2:0] count_q;
  logic       out_valid_q;
  logic       out_free;
  logic       refill;
  logic       bypass;
  logic       enqueue;

  assign pop = out_valid_q & st_ready;
  assign out_free = ~out_valid_q | st_ready;
  assign refill = out_free & (count_q != 3'd0);
  assign bypass = out_free & (count_q == 3'd0) & write;
  assign enqueue = write & ~bypass;

  // Count for both states of st_ready
  logic [2:0] count_if_free;
  logic [2:0] count_if_held;

  assign count_if_free = (count_q == 3'd0) ? 3'd0 : count_q - 3'd1 + 3'(write);
  assign count_if_held = count_q + 3'(write);

  function automatic logic [2:0] step_pointer(input logic [2:0] pointer);
    return (pointer == 3'(STORE_QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (refill) begin
        head_q <= step_pointer(head_q);
      end
      if (enqueue) begin
        tail_q <= step_pointer(tail_q);
      end
      count_q <= out_free ? count_if_free : count_if_held;
      if (!rst_n) begin
        out_valid_q <= 1'b0;
      end else if (out_free) begin
        out_valid_q <= refill | bypass;
      end
    end
  end

  // Write each beat at the tail
  // A beat that goes straight to the output register leaves the tail where
  // it is.
  logic [STORE_QUEUE_DEPTH-1:0][32*LANES-1:0] data;
  logic [STORE_QUEUE_DEPTH-1:0][TAG_BITS-1:0] tags_q;

  for (genvar i = 0; i < STORE_QUEUE_DEPTH; i++) begin : gen_entry
    logic                entry_clk;
    logic                entry_write;
    logic [32*LANES-1:0] data_q;

    assign entry_write = write & (tail_q == 3'(i));

    mxu_clock_gate gate (
      .clk        (clk),
      .enable     (entry_write | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= capture_q;
    end

    always_ff @(posedge clk) begin
      if (entry_write) begin
        tags_q[i] <= write_tag;
      end
    end

    assign data[i] = data_q;
  end

  // Load the output register
  logic                out_clk;
  logic [32*LANES-1:0] out_data_q;
  logic [TAG_BITS-1:0] out_tag_q;

  mxu_clock_gate gate_out (
    .clk        (clk),
    .enable     (refill | bypass | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // Select the head entry over the queue's own entries, so that a pointer
  // past the last entry, which the ring never holds, selects zeros
  logic [32*LANES-1:0] head_data;
  logic [TAG_BITS-1:0] head_tag;

  always_comb begin
    head_data = '0;
    head_tag = '0;
    for (int i = 0; i < STORE_QUEUE_DEPTH; i++) begin
      if (head_q == 3'(i)) begin
        head_data = data[i];
        head_tag = tags_q[i];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (count_q != 3'd0) begin
      out_data_q <= head_data;
    end else begin
      out_data_q <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      out_tag_q <= head_tag;
    end else if (bypass) begin
      out_tag_q <= write_tag;
    end
  end

  assign st_valid = out_valid_q;
  assign st_data = out_data_q;

  // Report each beat taken
  logic                done_valid_q;
  logic [TAG_BITS-1:0] done_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= out_tag_q;
  end

  assign done_valid = done_valid_q;
  assign done_tag = done_tag_q;

  // Check the room
  assert property (@(posedge clk) disable iff (!reset_n) !(write && (4'(count_q) + 4'(out_valid_q) >= 4'(STORE_CAPACITY))))
    else $error("store queue overflow");

endmodule
