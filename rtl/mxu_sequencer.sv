// Sequencer

module mxu_sequencer
  import mxu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               head_valid,
  input  logic [1:0]                         head_opcode,
  input  logic [TAG_BITS-1:0]                head_tag,
  input  logic [4:0]                         head_operands,
  output logic                               head_pop,
  input  logic [1:0]                         k_quads_m1,
  input  logic [2:0]                         c_pairs_m1,
  output logic                               config_apply,
  output logic                               load_offer,
  input  logic                               load_take,
  output logic                               slot_fill,
  output logic                               slot_fill_index,
  input  logic [LOAD_SLOTS-1:0]              load_valid,
  input  logic [LOAD_SLOTS-1:0][4:0]         load_address,
  input  logic [LOAD_SLOTS-1:0][1:0]         load_older,
  input  logic [LOAD_SLOTS-1:0]              load_far,
  input  logic [1:0][4:0]                    oldest_address,
  input  logic [1:0][1:0]                    oldest_older,
  output logic [1:0]                         load_clear,
  output logic [1:0]                         load_pointer_read,
  output logic                               pointer_read_issued,
  input  logic                               store_pop,
  output logic                               stall,
  output logic                               read_out_valid,
  output logic [4:0]                         read_out_address,
  output logic                               step_valid,
  output logic [3:0]                         step_a_pair,
  output logic [3:0]                         step_c_pair,
  output logic                               broadcast_valid,
  output logic                               quad_capture,
  output logic [1:0]                         quad,
  output logic                               stage_capture,
  output logic                               store_capture,
  output logic                               store_write,
  output logic [TAG_BITS-1:0]                store_tag,
  output logic                               product_done,
  output logic [TAG_BITS-1:0]                product_tag,
  output logic                               write_back_valid,
  output logic [3:0]                         write_back_pair
);

  // Decide the stall
  // The count holds every store beat from the cycle after its issue until it
  // is taken. A stall decided now freezes the lockstep registers three cycles
  // later, and every beat that can reach the store queue before that is
  // already counted, so a count within the queue's room needs no freeze. The
  // count lags the issue by one cycle because the store capture register
  // adds one to the read-out path. While frozen nothing issues and the count
  // falls as beats leave, down to the six stages of the read-out path at
  // most, so every freeze lifts.
  logic [3:0] occupancy_q;
  logic       store_issued_q;
  logic       stall_next;
  logic       stall_q;
  logic       stall_delay1_q;
  logic       stall_delay2_q;
  logic       freeze_issue_q;
  logic       freeze_capture_q;
  logic [5:0] freeze_set_q;
  logic       advance_issue;
  logic       advance_capture;
  logic       store_go;

  assign stall_next = occupancy_q > 4'(STORE_CAPACITY);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy_q <= '0;
      store_issued_q <= 1'b0;
      stall_q <= 1'b0;
      stall_delay1_q <= 1'b0;
      stall_delay2_q <= 1'b0;
      freeze_issue_q <= 1'b0;
      freeze_capture_q <= 1'b0;
      freeze_set_q <= '0;
    end else begin
      store_issued_q <= store_go;
      occupancy_q <= store_pop ? occupancy_q + 4'(store_issued_q) - 4'd1 : occupancy_q + 4'(store_issued_q);
      stall_q <= stall_next;
      stall_delay1_q <= stall_q;
      stall_delay2_q <= stall_delay1_q;
      freeze_issue_q <= stall_delay2_q;
      freeze_capture_q <= stall_delay2_q;
      freeze_set_q <= {6{stall_delay2_q}};
    end
  end

  assign stall = stall_q;
  assign advance_issue = ~freeze_issue_q;
  assign advance_capture = ~freeze_capture_q;

  // Hold two products in arrival order
  logic [1:0]                slot_valid_q;
  logic [1:0]                slot_issued_q;
  logic [1:0][1:0]           slot_a_group_q;
  logic [1:0][1:0]           slot_b_group_q;
  logic [1:0]                slot_c_group_q;
  logic [1:0][TAG_BITS-1:0]  slot_tag_q;
  logic                      head_slot_q;
  logic                      tail_slot_q;

  // Point at the next step
  logic       active_q;
  logic       issue_slot_q;
  logic [1:0] issue_quad_q;
  logic [2:0] issue_pair_q;
  logic       speculation_hold_q;

  // Declare the lockstep stages
  logic [STAGES-1:0]               stage_step_q;
  logic [CHECK_STAGE+2:0]          stage_store_q;
  logic [CHECK_STAGE:0]            stage_speculative_q;
  logic                            stage_check_clear_q;
  logic [3:0][4:0]                 stage_read_out_address_q;
  logic [OPERAND_STAGE:0][3:0]     stage_a_pair_q;
  logic [STAGES-1:0][3:0]          stage_c_pair_q;
  logic [3:0]                      stage_slot_q;
  logic [3:0][1:0]                 stage_quad_q;
  logic [3:0][2:0]                 stage_pair_q;
  logic [STAGES-1:0]               stage_last_q;
  logic [STAGES-1:0][TAG_BITS-1:0] stage_tag_q;

  // Decode the queue head
  logic head_mma;
  logic head_load;
  logic head_store;
  logic head_config;

  assign head_mma = head_valid & (head_opcode == OPCODE_MMA);
  assign head_load = head_valid & (head_opcode == OPCODE_LOAD);
  assign head_store = head_valid & (head_opcode == OPCODE_STORE);
  assign head_config = head_valid & (head_opcode == OPCODE_CONFIG);

  // Pick the pointer step or a new product's first
  logic                take_mma;
  logic                candidate_from_head;
  logic                candidate_valid;
  logic                candidate_slot;
  logic [1:0]          candidate_a_group;
  logic [1:0]          candidate_b_group;
  logic                candidate_c_group;
  logic [TAG_BITS-1:0] candidate_tag;
  logic [1:0]          candidate_quad;
  logic [2:0]          candidate_pair;
  logic                candidate_last;
  logic [4:0]          candidate_b_register;
  logic [3:0]          candidate_a_pair;
  logic [3:0]          candidate_c_pair;

  assign take_mma = head_mma & ~slot_valid_q[tail_slot_q];
  assign candidate_from_head = ~active_q & take_mma;
  assign candidate_valid = active_q | candidate_from_head;
  assign candidate_slot = active_q ? issue_slot_q : tail_slot_q;
  assign candidate_a_group = active_q ? slot_a_group_q[issue_slot_q] : head_operands[1:0];
  assign candidate_b_group = active_q ? slot_b_group_q[issue_slot_q] : head_operands[3:2];
  assign candidate_c_group = active_q ? slot_c_group_q[issue_slot_q] : head_operands[4];
  assign candidate_tag = active_q ? slot_tag_q[issue_slot_q] : head_tag;
  assign candidate_quad = active_q ? issue_quad_q : 2'd0;
  assign candidate_pair = active_q ? issue_pair_q : 3'd0;
  assign candidate_last = (candidate_quad == k_quads_m1) & (candidate_pair == c_pairs_m1);
  assign candidate_b_register = {candidate_b_group, candidate_pair};
  assign candidate_a_pair = {candidate_a_group, candidate_quad};
  assign candidate_c_pair = {candidate_c_group, candidate_pair};

  // Drop a failed speculative step
  // A step may issue while an older load of its A or C pair still waits for
  // one of the next few beats, because those registers are read four cycles
  // after the B read. If the beat has not come by stage 2, the step and every
  // younger step are dropped and issue starts again from it.
  logic squash;

  assign squash = advance_issue & stage_step_q[CHECK_STAGE] & stage_speculative_q[CHECK_STAGE] & ~stage_check_clear_q;

  // Check the hazards
  logic freeze_window;
  logic step_b_hazard;
  logic step_operand_hazard;
  logic step_operand_pending;
  logic store_hazard;
  logic check_clear;

  assign freeze_window = stall_next | stall_q | stall_delay1_q | stall_delay2_q | freeze_issue_q;

  mxu_scoreboard u_scoreboard (
    .clk                   (clk),
    .reset_n               (reset_n),
    .set_freeze            (freeze_set_q),
    .squash                (squash),
    .k_quads_m1            (k_quads_m1),
    .c_pairs_m1            (c_pairs_m1),
    .stage_step            (stage_step_q),
    .stage_store           (stage_store_q[3:0]),
    .stage_speculative     (stage_speculative_q),
    .stage_read_out_address(stage_read_out_address_q),
    .stage_a_pair          (stage_a_pair_q),
    .stage_c_pair          (stage_c_pair_q),
    .stage_slot            (stage_slot_q),
    .stage_quad            (stage_quad_q),
    .stage_pair            (stage_pair_q),
    .slot_valid            (slot_valid_q),
    .slot_issued           (slot_issued_q),
    .slot_a_group          (slot_a_group_q),
    .slot_b_group          (slot_b_group_q),
    .slot_c_group          (slot_c_group_q),
    .head_slot             (head_slot_q),
    .active                (active_q),
    .issue_slot            (issue_slot_q),
    .issue_quad            (issue_quad_q),
    .issue_pair            (issue_pair_q),
    .candidate_from_head   (candidate_from_head),
    .candidate_slot        (candidate_slot),
    .candidate_b_register  (candidate_b_register),
    .candidate_a_pair      (candidate_a_pair),
    .candidate_c_pair      (candidate_c_pair),
    .store_register        (head_operands),
    .load_valid            (load_valid),
    .load_address          (load_address),
    .load_older            (load_older),
    .load_far              (load_far),
    .oldest_address        (oldest_address),
    .oldest_older          (oldest_older),
    .freeze_window         (freeze_window),
    .step_b_hazard         (step_b_hazard),
    .step_operand_hazard   (step_operand_hazard),
    .step_operand_pending  (step_operand_pending),
    .store_hazard          (store_hazard),
    .check_clear           (check_clear),
    .load_clear            (load_clear),
    .load_pointer_read     (load_pointer_read)
  );

  // Issue one read-out a cycle, steps first
  logic step_go;
  logic step_speculative;
  logic config_go;
  logic stages_empty;

  assign stages_empty = ~(|stage_step_q);
  assign step_speculative = step_operand_pending;
  assign step_go = advance_issue & candidate_valid & ~squash & ~step_b_hazard & ~step_operand_hazard
                 & (~step_operand_pending | ~speculation_hold_q);
  assign store_go = advance_issue & head_store & ~step_go & ~store_hazard;
  assign config_go = head_config & ~(|slot_valid_q) & ~active_q & stages_empty;
  assign load_offer = head_load;
  assign head_pop = take_mma | load_take | store_go | config_go;
  assign config_apply = config_go;
  assign slot_fill = take_mma;
  assign slot_fill_index = tail_slot_q;
  assign pointer_read_issued = step_go & ~step_speculative;

  // Retire a product that cannot be sent back
  logic head_speculative;
  logic retire;

  always_comb begin
    head_speculative = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (stage_step_q[j] && stage_speculative_q[j] && stage_slot_q[j] == head_slot_q) begin
        head_speculative = 1'b1;
      end
    end
  end

  assign retire = slot_valid_q[head_slot_q] & slot_issued_q[head_slot_q] & ~head_speculative;

  // Update the window and pointer
  logic       other_slot;
  logic       other_waiting;
  logic [1:0] next_quad;
  logic [2:0] next_pair;

  assign other_slot = ~candidate_slot;
  assign other_waiting = (slot_valid_q[other_slot] & ~slot_issued_q[other_slot])
                       | (take_mma & ~candidate_from_head & (tail_slot_q == other_slot));
  assign next_pair = (candidate_pair == c_pairs_m1) ? 3'd0 : candidate_pair + 3'd1;
  assign next_quad = (candidate_pair == c_pairs_m1) ? candidate_quad + 2'd1 : candidate_quad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= '0;
      slot_issued_q <= '0;
      head_slot_q <= 1'b0;
      tail_slot_q <= 1'b0;
      active_q <= 1'b0;
      issue_slot_q <= 1'b0;
      issue_quad_q <= '0;
      issue_pair_q <= '0;
      speculation_hold_q <= 1'b0;
    end else begin
      if (take_mma) begin
        slot_valid_q[tail_slot_q] <= 1'b1;
        slot_issued_q[tail_slot_q] <= 1'b0;
        tail_slot_q <= ~tail_slot_q;
      end
      if (retire) begin
        slot_valid_q[head_slot_q] <= 1'b0;
        head_slot_q <= ~head_slot_q;
      end
      if (squash) begin
        active_q <= 1'b1;
        issue_slot_q <= stage_slot_q[CHECK_STAGE];
        issue_quad_q <= stage_quad_q[CHECK_STAGE];
        issue_pair_q <= stage_pair_q[CHECK_STAGE];
        slot_issued_q[stage_slot_q[CHECK_STAGE]] <= 1'b0;
        if (stage_slot_q[CHECK_STAGE] == head_slot_q) begin
          slot_issued_q[~head_slot_q] <= 1'b0;
        end
      end else if (step_go) begin
        if (!candidate_last) begin
          active_q <= 1'b1;
          issue_slot_q <= candidate_slot;
          issue_quad_q <= next_quad;
          issue_pair_q <= next_pair;
        end else begin
          slot_issued_q[candidate_slot] <= 1'b1;
          issue_slot_q <= other_slot;
          issue_quad_q <= 2'd0;
          issue_pair_q <= 3'd0;
          active_q <= other_waiting;
        end
      end else if (candidate_from_head) begin
        active_q <= 1'b1;
        issue_slot_q <= tail_slot_q;
        issue_quad_q <= 2'd0;
        issue_pair_q <= 3'd0;
      end
      if (squash) begin
        speculation_hold_q <= 1'b1;
      end else if (advance_issue && stage_step_q[CHECK_STAGE]) begin
        speculation_hold_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_mma) begin
      slot_a_group_q[tail_slot_q] <= head_operands[1:0];
      slot_b_group_q[tail_slot_q] <= head_operands[3:2];
      slot_c_group_q[tail_slot_q] <= head_operands[4];
      slot_tag_q[tail_slot_q] <= head_tag;
    end
  end

  // Build the lockstep stages
  // Each stage has its own freeze copies to bound their load, two of them
  // for the write-back pair and the tag alone. Stages 0, 4 and 5
  // also hold the issue registers that drive the spines, apart from the
  // scoreboard's copies for the same reason.
  logic [STAGES-1:0] stage_advance;

  for (genvar j = 0; j < STAGES; j++) begin : gen_stage
    logic [2:0]          freeze_q;
    logic                step_q;
    logic                step_next;
    logic [3:0]          c_pair_q;
    logic [3:0]          c_pair_next;
    logic                last_q;
    logic                last_next;
    logic [TAG_BITS-1:0] tag_q;
    logic [TAG_BITS-1:0] tag_next;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        freeze_q <= '0;
      end else begin
        freeze_q <= {3{stall_delay2_q}};
      end
    end

    assign stage_advance[j] = ~freeze_q[0];

    // Select the stage inputs
    if (j == 0) begin : gen_first
      assign step_next = step_go;
      assign c_pair_next = candidate_c_pair;
      assign last_next = candidate_last;
      assign tag_next = step_go ? candidate_tag : head_tag;
    end else begin : gen_shift
      if (j <= CHECK_STAGE + 1) begin : gen_checked
        assign step_next = stage_step_q[j-1] & ~squash;
      end else begin : gen_late
        assign step_next = stage_step_q[j-1];
      end
      assign c_pair_next = stage_c_pair_q[j-1];
      assign last_next = stage_last_q[j-1];
      assign tag_next = stage_tag_q[j-1];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        step_q <= 1'b0;
      end else if (!freeze_q[0]) begin
        step_q <= step_next;
      end
    end

    assign stage_step_q[j] = step_q;

    // Hold the tag and write-back pair
    always_ff @(posedge clk) begin
      if (!freeze_q[1]) begin
        c_pair_q <= c_pair_next;
        last_q <= last_next;
      end
      if (!freeze_q[2]) begin
        tag_q <= tag_next;
      end
    end

    assign stage_c_pair_q[j] = c_pair_q;
    assign stage_last_q[j] = last_q;
    assign stage_tag_q[j] = tag_q;

    // Hold the store and speculation bits
    if (j <= CHECK_STAGE + 2) begin : gen_store
      logic store_q;
      logic store_next;

      if (j == 0) begin : gen_first
        assign store_next = store_go;
      end else begin : gen_shift
        assign store_next = stage_store_q[j-1];
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          store_q <= 1'b0;
        end else if (!freeze_q[0]) begin
          store_q <= store_next;
        end
      end

      assign stage_store_q[j] = store_q;
    end

    if (j <= CHECK_STAGE) begin : gen_speculative
      logic speculative_q;
      logic speculative_next;

      if (j == 0) begin : gen_first
        assign speculative_next = step_go & step_speculative;
      end else begin : gen_shift
        assign speculative_next = stage_speculative_q[j-1] & ~squash;
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          speculative_q <= 1'b0;
        end else if (!freeze_q[0]) begin
          speculative_q <= speculative_next;
        end
      end

      assign stage_speculative_q[j] = speculative_q;
    end

    if (j == CHECK_STAGE) begin : gen_check
      logic check_clear_q;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          check_clear_q <= 1'b0;
        end else if (!freeze_q[0]) begin
          check_clear_q <= check_clear;
        end
      end

      assign stage_check_clear_q = check_clear_q;
    end

    // Gate the selects
    if (j <= OPERAND_STAGE) begin : gen_select
      logic       select_clk;
      logic       select_enable;
      logic [3:0] a_pair_q;
      logic [3:0] a_pair_next;

      if (j == 0) begin : gen_first
        assign select_enable = step_go | store_go;
        assign a_pair_next = candidate_a_pair;
      end else if (j <= CHECK_STAGE + 1) begin : gen_read_out
        assign select_enable = stage_step_q[j-1] | stage_store_q[j-1];
        assign a_pair_next = stage_a_pair_q[j-1];
      end else begin : gen_operand
        assign select_enable = stage_step_q[j-1];
        assign a_pair_next = stage_a_pair_q[j-1];
      end

      mxu_clock_gate gate (
        .clk        (clk),
        .enable     ((select_enable & ~freeze_q[0]) | ~reset_n),
        .test_enable(scan_en),
        .gated_clk  (select_clk)
      );

      always_ff @(posedge select_clk) begin
        a_pair_q <= a_pair_next;
      end

      assign stage_a_pair_q[j] = a_pair_q;

      if (j <= CHECK_STAGE) begin : gen_position
        logic [4:0] read_out_address_q;
        logic [4:0] read_out_address_next;
        logic       slot_q;
        logic       slot_next;
        logic [1:0] quad_q;
        logic [1:0] quad_next;
        logic [2:0] pair_q;
        logic [2:0] pair_next;

        if (j == 0) begin : gen_first
          assign read_out_address_next = step_go ? candidate_b_register : head_operands;
          assign slot_next = candidate_slot;
          assign quad_next = candidate_quad;
          assign pair_next = candidate_pair;
        end else begin : gen_shift
          assign read_out_address_next = stage_read_out_address_q[j-1];
          assign slot_next = stage_slot_q[j-1];
          assign quad_next = stage_quad_q[j-1];
          assign pair_next = stage_pair_q[j-1];
        end

        always_ff @(posedge select_clk) begin
          read_out_address_q <= read_out_address_next;
          slot_q <= slot_next;
          quad_q <= quad_next;
          pair_q <= pair_next;
        end

        assign stage_read_out_address_q[j] = read_out_address_q;
        assign stage_slot_q[j] = slot_q;
        assign stage_quad_q[j] = quad_q;
        assign stage_pair_q[j] = pair_q;
      end

      // Drive the read-out issue
      if (j == 0) begin : gen_read_out_issue
        logic       issue_valid_q;
        logic [4:0] issue_address_q;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            issue_valid_q <= 1'b0;
          end else if (!freeze_q[0]) begin
            issue_valid_q <= step_go | store_go;
          end
        end

        always_ff @(posedge select_clk) begin
          issue_address_q <= step_go ? candidate_b_register : head_operands;
        end

        assign read_out_valid = issue_valid_q;
        assign read_out_address = issue_address_q;
      end

      // Drive the step issue
      if (j == CHECK_STAGE + 1) begin : gen_step_issue
        logic       issue_valid_q;
        logic [3:0] issue_a_pair_q;
        logic [3:0] issue_c_pair_q;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            issue_valid_q <= 1'b0;
          end else if (!freeze_q[0]) begin
            issue_valid_q <= step_next;
          end
        end

        always_ff @(posedge select_clk) begin
          issue_a_pair_q <= a_pair_next;
          issue_c_pair_q <= c_pair_next;
        end

        assign step_valid = issue_valid_q;
        assign step_a_pair = issue_a_pair_q;
        assign step_c_pair = issue_c_pair_q;
      end

      // Drive the broadcast valid
      if (j == CHECK_STAGE + 2) begin : gen_broadcast_issue
        logic issue_valid_q;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            issue_valid_q <= 1'b0;
          end else if (!freeze_q[0]) begin
            issue_valid_q <= step_next;
          end
        end

        assign broadcast_valid = issue_valid_q;
      end
    end
  end

  // Enable the gather and store capture
  assign quad_capture = advance_capture & stage_step_q[CHECK_STAGE];
  assign quad = stage_quad_q[CHECK_STAGE];
  assign stage_capture = advance_capture & stage_step_q[CHECK_STAGE+1];
  assign store_capture = advance_capture & stage_store_q[CHECK_STAGE+1];
  assign store_write = advance_capture & stage_store_q[CHECK_STAGE+2];
  assign store_tag = stage_tag_q[CHECK_STAGE+2];

  // Complete a product at its last write-back
  assign product_done = stage_advance[STAGES-1] & stage_step_q[STAGES-1] & stage_last_q[STAGES-1];
  assign product_tag = stage_tag_q[STAGES-1];
  assign write_back_valid = stage_advance[STAGES-1] & stage_step_q[STAGES-1];
  assign write_back_pair = stage_c_pair_q[STAGES-1];

endmodule
