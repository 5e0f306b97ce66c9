// Load unit

module mxu_load_unit
  import mxu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     run,
  input  logic                                     offer,
  input  logic [4:0]                               offer_address,
  input  logic [TAG_BITS-1:0]                      offer_tag,
  output logic                                     take,
  input  logic                                     slot_fill,
  input  logic                                     slot_fill_index,
  input  logic [1:0]                               entry_clear,
  input  logic [1:0]                               entry_pointer_read,
  input  logic                                     pointer_read_issued,
  input  logic                                     ld_valid,
  input  logic [32*LANES-1:0]                      ld_data,
  output logic                                     ld_ready,
  output logic [LOAD_SLOTS-1:0]                    entry_valid,
  output logic [LOAD_SLOTS-1:0][4:0]               entry_address,
  output logic [LOAD_SLOTS-1:0][1:0]               entry_older,
  output logic [LOAD_SLOTS-1:0]                    entry_far,
  output logic [1:0][4:0]                          oldest_address,
  output logic [1:0][1:0]                          oldest_older,
  output logic                                     write_valid,
  output logic [4:0]                               write_address,
  output logic [32*LANES-1:0]                      write_data,
  output logic                                     done_valid,
  output logic [TAG_BITS-1:0]                      done_tag,
  output logic [4:0]                               done_address
);

  // Keep the waiting load operations in a ring
  // The ring has one entry more than the unit may hold, so the head of the
  // queue can be written at the tail before the beat of this cycle is known.
  // An entry's older bit k is set while the entry is older than the product
  // in window slot k.
  logic [3:0]                          head_q;
  logic [3:0]                          count_q;
  logic [LOAD_SLOTS-1:0][4:0]          address_q;
  logic [LOAD_SLOTS-1:0][TAG_BITS-1:0] tag_q;
  logic [LOAD_SLOTS-1:0][1:0]          older_q;
  logic                                ready_q;
  logic                                accept;
  logic                                room;
  logic [4:0]                          tail_sum;
  logic [3:0]                          tail;

  assign accept = ld_valid & ready_q;
  assign room = (count_q < 4'(LOAD_UNIT_DEPTH)) | accept;
  assign take = offer & room;
  assign tail_sum = 5'(head_q) + 5'(count_q);
  assign tail = (tail_sum >= 5'(LOAD_SLOTS)) ? 4'(tail_sum - 5'(LOAD_SLOTS)) : tail_sum[3:0];

  function automatic logic [3:0] ring_next(input logic [3:0] index);
    return (index == 4'(LOAD_SLOTS - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // Write the offered operation and mark the entries older than a new product
  always_ff @(posedge clk) begin
    for (int i = 0; i < LOAD_SLOTS; i++) begin
      if (offer && tail == 4'(i)) begin
        address_q[i] <= offer_address;
        tag_q[i] <= offer_tag;
        older_q[i] <= 2'b00;
      end else if (slot_fill) begin
        older_q[i][slot_fill_index] <= 1'b1;
      end
    end
  end

  // Decide the ready for the next cycle
  // The entry that will be oldest next cycle is the second one if this cycle
  // takes a beat. Its register may be read by the step issued this cycle,
  // which is harmless only when that step's read is final. That issue is
  // known late in the cycle, so it enters last.
  logic [1:0] entry_ok;
  logic       ready_hold;
  logic       ready_advance;
  logic       ready_next;

  for (genvar e = 0; e < 2; e++) begin : gen_ok
    assign entry_ok[e] = entry_clear[e] & (~entry_pointer_read[e] | pointer_read_issued);
  end

  assign ready_hold = (count_q > 4'd0) & entry_ok[0];
  assign ready_advance = (count_q > 4'd1) & entry_ok[1];
  assign ready_next = rst_n & run & (accept ? ready_advance : ready_hold);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        head_q <= ring_next(head_q);
      end
      count_q <= count_q - 4'(accept) + 4'(take);
      ready_q <= ready_next;
    end
  end

  assign ld_ready = ready_q;

  // Number the entries from the oldest
  for (genvar i = 0; i < LOAD_SLOTS; i++) begin : gen_entry
    logic [3:0] position;

    assign position = (4'(i) >= head_q) ? 4'(i) - head_q : 4'(i + LOAD_SLOTS) - head_q;
    assign entry_valid[i] = count_q > position;
    assign entry_far[i] = position >= 4'(SPECULATION_REACH);
  end

  assign entry_address = address_q;
  assign entry_older = older_q;

  // Keep copies of the entries next to the head
  // The copies follow the ring's next state, so the scoreboard's load check
  // starts from registers instead of a select by the head pointer. The beat
  // of this cycle arrives late, so the copies are kept for both outcomes and
  // its registered accept picks between them.
  logic [LOAD_SLOTS-1:0][4:0] address_next;
  logic [LOAD_SLOTS-1:0][1:0] older_next;
  logic [2:0][3:0]            near;
  logic [2:0][4:0]            near_address_q;
  logic [2:0][1:0]            near_older_q;
  logic                       accept_q;
  logic [1:0][4:0]            oldest_address_copy;
  logic [1:0][1:0]            oldest_older_copy;

  always_comb begin
    for (int i = 0; i < LOAD_SLOTS; i++) begin
      address_next[i] = address_q[i];
      older_next[i] = older_q[i];
      if (offer && tail == 4'(i)) begin
        address_next[i] = offer_address;
        older_next[i] = 2'b00;
      end else if (slot_fill) begin
        older_next[i][slot_fill_index] = 1'b1;
      end
    end
  end

  assign near[0] = reset_n ? head_q : 4'd0;
  assign near[1] = ring_next(near[0]);
  assign near[2] = ring_next(near[1]);

  // Select entries over the ring's own slots, so that an index past the
  // last slot, which the ring never holds, selects zeros
  logic [2:0][4:0] near_address;
  logic [2:0][1:0] near_older;

  always_comb begin
    near_address = '0;
    near_older = '0;
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < LOAD_SLOTS; i++) begin
        if (near[n] == 4'(i)) begin
          near_address[n] = address_next[i];
          near_older[n] = older_next[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    near_address_q <= near_address;
    near_older_q <= near_older;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_oldest
    assign oldest_address_copy[e] = accept_q ? near_address_q[e+1] : near_address_q[e];
    assign oldest_older_copy[e] = accept_q ? near_older_q[e+1] : near_older_q[e];
  end

  assign oldest_address = oldest_address_copy;
  assign oldest_older = oldest_older_copy;

  // Register the beat
  logic                      input_clk;
  logic                      input_valid_q;
  logic [4:0]                input_address_q;
  logic [TAG_BITS-1:0]       input_tag_q;
  logic [32*LANES-1:0]       input_data_q;

  mxu_clock_gate gate_input (
    .clk        (clk),
    .enable     (accept | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= ld_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  logic [4:0]          head_address;
  logic [TAG_BITS-1:0] head_tag;

  always_comb begin
    head_address = '0;
    head_tag = '0;
    for (int i = 0; i < LOAD_SLOTS; i++) begin
      if (head_q == 4'(i)) begin
        head_address = address_q[i];
        head_tag = tag_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    input_address_q <= head_address;
    input_tag_q <= head_tag;
  end

  assign write_valid = input_valid_q;
  assign write_address = input_address_q;
  assign write_data = input_data_q;

  // Follow the write through the spine and tile registers
  logic                spine_valid_q;
  logic [4:0]          spine_address_q;
  logic [TAG_BITS-1:0] spine_tag_q;
  logic                tile_valid_q;
  logic [4:0]          tile_address_q;
  logic [TAG_BITS-1:0] tile_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid_q <= 1'b0;
      tile_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= input_valid_q;
      tile_valid_q <= spine_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    spine_address_q <= input_address_q;
    spine_tag_q <= input_tag_q;
    tile_address_q <= spine_address_q;
    tile_tag_q <= spine_tag_q;
  end

  assign done_valid = tile_valid_q;
  assign done_tag = tile_tag_q;
  assign done_address = tile_address_q;

  // Check the oldest copies
  assert property (@(posedge clk) disable iff (!reset_n) count_q == 4'd0 || (oldest_address_copy[0] == address_q[head_q] && oldest_older_copy[0] == older_q[head_q]))
    else $error("load unit oldest copy differs from the ring");

  assert property (@(posedge clk) disable iff (!reset_n) count_q <= 4'd1 || (oldest_address_copy[1] == address_q[ring_next(head_q)] && oldest_older_copy[1] == older_q[ring_next(head_q)]))
    else $error("load unit second copy differs from the ring");

  // Check the bounds
  assert property (@(posedge clk) disable iff (!reset_n) count_q <= 4'(LOAD_UNIT_DEPTH))
    else $error("load unit overflow");

  assert property (@(posedge clk) disable iff (!reset_n) !(accept && count_q == 4'd0))
    else $error("load beat accepted without a load operation");

endmodule
