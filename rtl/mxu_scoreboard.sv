// Register scoreboard

module mxu_scoreboard
  import mxu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [5:0]                         set_freeze,
  input  logic                               squash,
  input  logic [1:0]                         k_quads_m1,
  input  logic [2:0]                         c_pairs_m1,
  input  logic [STAGES-1:0]                  stage_step,
  input  logic [3:0]                         stage_store,
  input  logic [3:0]                         stage_speculative,
  input  logic [3:0][4:0]                    stage_read_out_address,
  input  logic [OPERAND_STAGE:0][3:0]        stage_a_pair,
  input  logic [STAGES-1:0][3:0]             stage_c_pair,
  input  logic [3:0]                         stage_slot,
  input  logic [3:0][1:0]                    stage_quad,
  input  logic [3:0][2:0]                    stage_pair,
  input  logic [1:0]                         slot_valid,
  input  logic [1:0]                         slot_issued,
  input  logic [1:0][1:0]                    slot_a_group,
  input  logic [1:0][1:0]                    slot_b_group,
  input  logic [1:0]                         slot_c_group,
  input  logic                               head_slot,
  input  logic                               active,
  input  logic                               issue_slot,
  input  logic [1:0]                         issue_quad,
  input  logic [2:0]                         issue_pair,
  input  logic                               candidate_from_head,
  input  logic                               candidate_slot,
  input  logic [4:0]                         candidate_b_register,
  input  logic [3:0]                         candidate_a_pair,
  input  logic [3:0]                         candidate_c_pair,
  input  logic [4:0]                         store_register,
  input  logic [LOAD_SLOTS-1:0]              load_valid,
  input  logic [LOAD_SLOTS-1:0][4:0]         load_address,
  input  logic [LOAD_SLOTS-1:0][1:0]         load_older,
  input  logic [LOAD_SLOTS-1:0]              load_far,
  input  logic [1:0][4:0]                    oldest_address,
  input  logic [1:0][1:0]                    oldest_older,
  input  logic                               freeze_window,
  output logic                               step_b_hazard,
  output logic                               step_operand_hazard,
  output logic                               step_operand_pending,
  output logic                               store_hazard,
  output logic                               check_clear,
  output logic [1:0]                         load_clear,
  output logic [1:0]                         load_pointer_read
);

  // Name the last stages whose accesses come too late
  // A read-out issued now reads its register 4 cycles from now and a step
  // its A and C pairs 8 cycles from now, a beat taken next cycle is written
  // at the end of cycle 4, and a step in stage j lands its C write at the
  // end of cycle 13-j.
  localparam int READ_OUT_BLOCK = STAGES - 2 - CHECK_STAGE;
  localparam int OPERAND_BLOCK = STAGES - 2 - OPERAND_STAGE;
  localparam int LOAD_READ_BLOCK = OPERAND_STAGE - 5;

  // Predict the stages of the next cycle
  // Stage j takes stage j-1, and a squash empties stages 1 to 4. Only stages
  // 1 onward are predicted; stage 0 is read as it stands. A freeze holds the
  // stages, so the sets below simply hold as well.
  logic [STAGES-1:1]             next_step;
  logic [STAGES-1:1]             next_exact;
  logic [CHECK_STAGE:1]          next_store;
  logic [STAGES-1:1][3:0]        next_c_pair;
  logic [OPERAND_STAGE:1][3:0]   next_a_pair;
  logic [CHECK_STAGE:1][4:0]     next_read_out_address;

  always_comb begin
    for (int j = 1; j < STAGES; j++) begin
      next_step[j] = stage_step[j-1];
      if (j <= CHECK_STAGE + 1) begin
        next_step[j] = stage_step[j-1] & ~squash;
      end
      next_exact[j] = next_step[j];
      if (j <= CHECK_STAGE) begin
        next_exact[j] = next_step[j] & ~stage_speculative[j-1];
      end
      next_c_pair[j] = stage_c_pair[j-1];
    end
    for (int j = 1; j <= OPERAND_STAGE; j++) begin
      next_a_pair[j] = stage_a_pair[j-1];
    end
    for (int j = 1; j <= CHECK_STAGE; j++) begin
      next_store[j] = stage_store[j-1];
      next_read_out_address[j] = stage_read_out_address[j-1];
    end
  end

  // Collect the accesses of stages 1 onward for the next cycle
  // The exact sets leave out speculative steps, which the future sets cover.
  logic [15:0] late_write_next;
  logic [15:0] operand_late_write_next;
  logic [15:0] exact_late_next;
  logic [15:0] exact_pair_touch_next;
  logic [31:0] exact_read_out_touch_next;

  always_comb begin
    late_write_next = '0;
    operand_late_write_next = '0;
    exact_late_next = '0;
    exact_pair_touch_next = '0;
    exact_read_out_touch_next = '0;
    for (int j = 1; j < STAGES; j++) begin
      if (j <= READ_OUT_BLOCK && next_step[j]) begin
        late_write_next[next_c_pair[j]] = 1'b1;
      end
      if (j <= OPERAND_BLOCK && next_step[j]) begin
        operand_late_write_next[next_c_pair[j]] = 1'b1;
      end
      if (j <= READ_OUT_BLOCK && next_exact[j]) begin
        exact_late_next[next_c_pair[j]] = 1'b1;
      end
      if (j <= LOAD_READ_BLOCK && next_exact[j]) begin
        exact_late_next[next_c_pair[j]] = 1'b1;
        exact_late_next[next_a_pair[j]] = 1'b1;
      end
      if (next_exact[j]) begin
        exact_pair_touch_next[next_c_pair[j]] = 1'b1;
      end
      if (j <= OPERAND_STAGE && next_exact[j]) begin
        exact_pair_touch_next[next_a_pair[j]] = 1'b1;
      end
      if (j <= CHECK_STAGE && (next_exact[j] || next_store[j])) begin
        exact_read_out_touch_next[next_read_out_address[j]] = 1'b1;
      end
    end
  end

  logic [15:0] late_write_q;
  logic [15:0] operand_late_write_q;
  logic [15:0] exact_late_q;
  logic [15:0] exact_pair_touch_q;
  logic [31:0] exact_read_out_touch_q;

  // Hold the sets while frozen, with one freeze copy a set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_write_q <= '0;
      operand_late_write_q <= '0;
      exact_late_q <= '0;
      exact_pair_touch_q <= '0;
      exact_read_out_touch_q <= '0;
    end else begin
      if (!set_freeze[0]) begin
        late_write_q <= late_write_next;
      end
      if (!set_freeze[1]) begin
        operand_late_write_q <= operand_late_write_next;
      end
      if (!set_freeze[2]) begin
        exact_late_q <= exact_late_next;
      end
      if (!set_freeze[3]) begin
        exact_pair_touch_q <= exact_pair_touch_next;
      end
      if (!set_freeze[4]) begin
        exact_read_out_touch_q[15:0] <= exact_read_out_touch_next[15:0];
      end
      if (!set_freeze[5]) begin
        exact_read_out_touch_q[31:16] <= exact_read_out_touch_next[31:16];
      end
    end
  end

  // Add stage 0 as it stands
  logic        first_exact;
  logic        first_read_out;
  logic [15:0] late_write;
  logic [15:0] operand_late_write;

  assign first_exact = stage_step[0] & ~stage_speculative[0];
  assign first_read_out = first_exact | stage_store[0];

  always_comb begin
    late_write = late_write_q;
    operand_late_write = operand_late_write_q;
    if (stage_step[0]) begin
      late_write[stage_c_pair[0]] = 1'b1;
      operand_late_write[stage_c_pair[0]] = 1'b1;
    end
  end

  // Collect the loads waiting for beats
  logic [31:0] pending_any;
  logic [31:0] pending_candidate;
  logic [31:0] pending_candidate_far;
  logic [31:0] pending_check;

  always_comb begin
    pending_any = '0;
    pending_candidate = '0;
    pending_candidate_far = '0;
    pending_check = '0;
    for (int i = 0; i < LOAD_SLOTS; i++) begin
      if (load_valid[i]) begin
        pending_any[load_address[i]] = 1'b1;
        if (candidate_from_head || load_older[i][candidate_slot]) begin
          pending_candidate[load_address[i]] = 1'b1;
          if (load_far[i]) begin
            pending_candidate_far[load_address[i]] = 1'b1;
          end
        end
        if (load_older[i][stage_slot[2]]) begin
          pending_check[load_address[i]] = 1'b1;
        end
      end
    end
  end

  // Check the candidate step
  logic [3:0] candidate_operand_hit;
  logic [3:0] candidate_operand_far;

  assign candidate_operand_hit[0] = pending_candidate[{candidate_a_pair, 1'b0}];
  assign candidate_operand_hit[1] = pending_candidate[{candidate_a_pair, 1'b1}];
  assign candidate_operand_hit[2] = pending_candidate[{candidate_c_pair, 1'b0}];
  assign candidate_operand_hit[3] = pending_candidate[{candidate_c_pair, 1'b1}];
  assign candidate_operand_far[0] = pending_candidate_far[{candidate_a_pair, 1'b0}];
  assign candidate_operand_far[1] = pending_candidate_far[{candidate_a_pair, 1'b1}];
  assign candidate_operand_far[2] = pending_candidate_far[{candidate_c_pair, 1'b0}];
  assign candidate_operand_far[3] = pending_candidate_far[{candidate_c_pair, 1'b1}];

  assign step_b_hazard = late_write[candidate_b_register[4:1]] | pending_candidate[candidate_b_register];
  assign step_operand_hazard = operand_late_write[candidate_a_pair] | operand_late_write[candidate_c_pair] | (|candidate_operand_far);
  assign step_operand_pending = |candidate_operand_hit;

  // Check a speculative step at stage 2
  assign check_clear = ~(pending_check[{stage_a_pair[2], 1'b0}] | pending_check[{stage_a_pair[2], 1'b1}]
                       | pending_check[{stage_c_pair[2], 1'b0}] | pending_check[{stage_c_pair[2], 1'b1}]);

  // Find where the unknown accesses begin
  // Accesses are unknown in time from the oldest speculative step, which a
  // failed check sends issue back to, or else from the issue pointer.
  logic       commit_found;
  logic       commit_valid;
  logic       commit_is_pointer;
  logic       commit_slot;
  logic [1:0] commit_quad;
  logic [2:0] commit_pair;

  always_comb begin
    commit_found = 1'b0;
    commit_slot = issue_slot;
    commit_quad = issue_quad;
    commit_pair = issue_pair;
    for (int j = 0; j < 4; j++) begin
      if (stage_step[j] && stage_speculative[j]) begin
        commit_found = 1'b1;
        commit_slot = stage_slot[j];
        commit_quad = stage_quad[j];
        commit_pair = stage_pair[j];
      end
    end
  end

  assign commit_valid = commit_found | active;
  assign commit_is_pointer = ~commit_found & active;

  // Collect the future accesses of each product
  logic [1:0]        future_include;
  logic [1:0]        future_pointer;
  logic [1:0][15:0]  future_c_pairs;
  logic [1:0][1:0]   future_start_quad;
  logic [1:0][2:0]   future_start_pair;
  logic [1:0]        future_last_quad;

  for (genvar k = 0; k < 2; k++) begin : gen_future
    logic       from_commit;
    logic       whole;
    logic [1:0] start_quad;
    logic [2:0] start_pair;
    logic       last_quad;

    assign from_commit = slot_valid[k] & commit_valid & (commit_slot == 1'(k));
    assign whole = slot_valid[k] & ((commit_valid & (commit_slot != 1'(k)) & (commit_slot == head_slot))
                                  | (~commit_valid & ~slot_issued[k]));
    assign start_quad = from_commit ? commit_quad : 2'd0;
    assign start_pair = from_commit ? commit_pair : 3'd0;
    assign last_quad = start_quad == k_quads_m1;
    assign future_include[k] = from_commit | whole;
    assign future_pointer[k] = from_commit & commit_is_pointer;

    always_comb begin
      future_c_pairs[k] = '0;
      for (int p = 0; p < 8; p++) begin
        if (3'(p) <= c_pairs_m1 && (!last_quad || 3'(p) >= start_pair)) begin
          future_c_pairs[k][{slot_c_group[k], 3'(p)}] = 1'b1;
        end
      end
    end

    assign future_start_quad[k] = start_quad;
    assign future_start_pair[k] = start_pair;
    assign future_last_quad[k] = last_quad;
  end

  // Check the store
  logic store_future;

  always_comb begin
    store_future = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (future_include[k] && future_c_pairs[k][store_register[4:1]]) begin
        store_future = 1'b1;
      end
    end
  end

  assign store_hazard = late_write[store_register[4:1]] | pending_any[store_register] | store_future;

  // Check the two oldest loads
  // Any freeze before the beat is written moves every issued access, the B
  // read of a step issued this cycle too. The register is compared with each
  // product's ranges, not looked up in decoded sets, to keep the check short.
  for (genvar e = 0; e < 2; e++) begin : gen_load
    logic [4:0] address;
    logic [1:0] quad;
    logic [2:0] c_pair;
    logic [2:0] b_pair;
    logic       future_hit;
    logic       pointer_hit;
    logic       exact_hit;

    assign address = oldest_address[e];
    assign quad = address[2:1];
    assign c_pair = address[3:1];
    assign b_pair = address[2:0];

    always_comb begin
      future_hit = 1'b0;
      pointer_hit = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (slot_valid[k] && !oldest_older[e][k] && future_include[k]) begin
          if (address[4:3] == slot_a_group[k] && quad >= future_start_quad[k] && quad <= k_quads_m1) begin
            future_hit = 1'b1;
          end
          if (address[4] == slot_c_group[k] && c_pair <= c_pairs_m1
              && (!future_last_quad[k] || c_pair >= future_start_pair[k])) begin
            future_hit = 1'b1;
          end
          if (address[4:3] == slot_b_group[k] && b_pair <= c_pairs_m1
              && (!future_last_quad[k] || b_pair > future_start_pair[k])) begin
            future_hit = 1'b1;
          end
          if (future_last_quad[k] && address[4:3] == slot_b_group[k] && b_pair == future_start_pair[k]) begin
            if (future_pointer[k] && !freeze_window) begin
              pointer_hit = 1'b1;
            end else begin
              future_hit = 1'b1;
            end
          end
        end
      end
    end

    logic first_pair_hit;
    logic first_read_out_hit;

    assign first_pair_hit = first_exact & ((stage_c_pair[0] == address[4:1]) | (stage_a_pair[0] == address[4:1]));
    assign first_read_out_hit = first_read_out & (stage_read_out_address[0] == address);
    assign exact_hit = exact_late_q[address[4:1]] | first_pair_hit
                     | (freeze_window & (exact_pair_touch_q[address[4:1]] | exact_read_out_touch_q[address] | first_read_out_hit));
    assign load_clear[e] = ~future_hit & ~exact_hit;
    assign load_pointer_read[e] = pointer_hit;
  end

endmodule
