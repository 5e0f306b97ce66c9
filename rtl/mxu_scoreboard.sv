// Register scoreboard

module mxu_scoreboard
  import mxu_pkg::*;
(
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

  // Collect the issued accesses by stage
  // The exact sets leave out speculative steps, which the future sets cover.
  logic [15:0] late_write;
  logic [15:0] operand_late_write;
  logic [15:0] exact_late_write;
  logic [15:0] exact_late_operand;
  logic [15:0] exact_pair_touch;
  logic [31:0] exact_read_out_touch;

  always_comb begin
    late_write = '0;
    operand_late_write = '0;
    exact_late_write = '0;
    exact_late_operand = '0;
    exact_pair_touch = '0;
    exact_read_out_touch = '0;
    for (int j = 0; j < STAGES; j++) begin
      logic exact;
      exact = stage_step[j];
      if (j <= CHECK_STAGE) begin
        exact = stage_step[j] & ~stage_speculative[j];
      end
      if (j <= READ_OUT_BLOCK && stage_step[j]) begin
        late_write[stage_c_pair[j]] = 1'b1;
      end
      if (j <= OPERAND_BLOCK && stage_step[j]) begin
        operand_late_write[stage_c_pair[j]] = 1'b1;
      end
      if (j <= READ_OUT_BLOCK && exact) begin
        exact_late_write[stage_c_pair[j]] = 1'b1;
      end
      if (j <= LOAD_READ_BLOCK && exact) begin
        exact_late_operand[stage_c_pair[j]] = 1'b1;
        exact_late_operand[stage_a_pair[j]] = 1'b1;
      end
      if (exact) begin
        exact_pair_touch[stage_c_pair[j]] = 1'b1;
      end
      if (j <= OPERAND_STAGE && exact) begin
        exact_pair_touch[stage_a_pair[j]] = 1'b1;
      end
      if (j <= CHECK_STAGE && (exact || stage_store[j])) begin
        exact_read_out_touch[stage_read_out_address[j]] = 1'b1;
      end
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
  logic [1:0][15:0]  future_pairs;
  logic [1:0][15:0]  future_c_pairs;
  logic [1:0][31:0]  future_b;
  logic [1:0][4:0]   future_b_first;
  logic [1:0]        future_b_first_valid;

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
      future_pairs[k] = '0;
      future_c_pairs[k] = '0;
      future_b[k] = '0;
      for (int q = 0; q < 4; q++) begin
        if (2'(q) >= start_quad && 2'(q) <= k_quads_m1) begin
          future_pairs[k][{slot_a_group[k], 2'(q)}] = 1'b1;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (3'(p) <= c_pairs_m1 && (!last_quad || 3'(p) >= start_pair)) begin
          future_c_pairs[k][{slot_c_group[k], 3'(p)}] = 1'b1;
        end
        if (3'(p) <= c_pairs_m1 && (!last_quad || 3'(p) > start_pair)) begin
          future_b[k][{slot_b_group[k], 3'(p)}] = 1'b1;
        end
      end
      future_pairs[k] = future_pairs[k] | future_c_pairs[k];
    end

    // Separate the B read at the pointer
    assign future_b_first[k] = {slot_b_group[k], start_pair};
    assign future_b_first_valid[k] = last_quad;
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
  // read of a step issued this cycle too.
  for (genvar e = 0; e < 2; e++) begin : gen_load
    logic [4:0] address;
    logic       future_hit;
    logic       pointer_hit;
    logic       exact_hit;

    assign address = oldest_address[e];

    always_comb begin
      future_hit = 1'b0;
      pointer_hit = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (slot_valid[k] && !oldest_older[e][k] && future_include[k]) begin
          if (future_pairs[k][address[4:1]] || future_b[k][address]) begin
            future_hit = 1'b1;
          end
          if (future_b_first_valid[k] && future_b_first[k] == address) begin
            if (future_pointer[k] && !freeze_window) begin
              pointer_hit = 1'b1;
            end else begin
              future_hit = 1'b1;
            end
          end
        end
      end
    end

    assign exact_hit = exact_late_write[address[4:1]] | exact_late_operand[address[4:1]]
                     | (freeze_window & (exact_pair_touch[address[4:1]] | exact_read_out_touch[address]));
    assign load_clear[e] = ~future_hit & ~exact_hit;
    assign load_pointer_read[e] = pointer_hit;
  end

endmodule
