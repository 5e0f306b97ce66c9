// Matrix unit testbench

`timescale 1ns / 1ps

module mxu_tb;

  localparam int LANES = 16;
  localparam int WIDTH = 32 * LANES;
  localparam int SCAN_BITS = 4 + 2 * LANES;
  localparam int FABRIC_BITS = 288;
  localparam int TAGS = 256;
  localparam int MAX_OUTSTANDING = 16;
  localparam int MAX_OPS = 2048;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_GROUPS = 64;
  localparam int RESET_CYCLES = 10;
  localparam int RESET_SETTLE_CYCLES = 6;
  localparam int MID_RESET_CYCLES = 6;
  localparam int SHORT_RESET_ROUNDS = 8;
  localparam int READY_TIMEOUT = 64;
  localparam int PROGRESS_TIMEOUT = 3000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int DRAIN_CYCLES = 40;
  localparam int REPORT_INTERVAL = 1000;
  localparam int LOAD_READY_DELAY = 3;
  localparam int ALIKE_RESET_DELAY = 12;
  localparam int ALIKE_RESET_CYCLES [2] = '{12, 1};
  localparam int KEEP_RESET_DELAY = 12;

  localparam logic [1:0] OPCODE_MMA = 2'd0;
  localparam logic [1:0] OPCODE_LOAD = 2'd1;
  localparam logic [1:0] OPCODE_STORE = 2'd2;
  localparam logic [1:0] OPCODE_CONFIG = 2'd3;

  // Reserved op bits carry hints to the bench and are cleared before the op is driven
  localparam int HINT_LATE = 49;
  localparam int HINT_BARRIER = 50;
  localparam int HINT_CALIBRATE = 51;
  localparam int HINT_COLLIDE = 52;
  localparam int HINT_RESET = 53;
  localparam logic [63:0] HINT_MASK = 64'h1F << HINT_LATE;

  // Completion offsets tried against a product, and delays of late load beats, in cycles
  localparam int OFFSETS [8] = '{0, 1, -1, 2, -2, 0, 3, -3};
  localparam int LATE_DELAYS [6] = '{2, 5, 9, 14, 22, 35};

  // Ports
  logic clk;
  logic rst_n;
  logic op_valid;
  logic [63:0] op_data;
  logic op_ready;
  logic ld_valid;
  logic [WIDTH-1:0] ld_data;
  logic ld_ready;
  logic st_valid;
  logic [WIDTH-1:0] st_data;
  logic st_ready;
  logic cpl_valid;
  logic [7:0] cpl_tag;
  logic [FABRIC_BITS-1:0] fab_in;
  logic [FABRIC_BITS-1:0] fab_out;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  mxu dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .op_valid (op_valid),
    .op_data  (op_data),
    .op_ready (op_ready),
    .ld_valid (ld_valid),
    .ld_data  (ld_data),
    .ld_ready (ld_ready),
    .st_valid (st_valid),
    .st_data  (st_data),
    .st_ready (st_ready),
    .cpl_valid(cpl_valid),
    .cpl_tag  (cpl_tag),
    .fab_in   (fab_in),
    .fab_out  (fab_out),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Program
  logic [31:0] meta [0:2];
  logic [63:0] ops [0:MAX_OPS-1];
  logic [WIDTH-1:0] load_beats [0:MAX_BEATS-1];
  logic [WIDTH-1:0] store_beats [0:MAX_BEATS-1];
  string case_name;
  int op_count;
  int load_count;
  int store_count;
  logic [31:0] program_digest;
  logic [31:0] transfer_digest;

  // Progress
  string test_name;
  int seed;
  logic [31:0] random_state;
  int cycle;
  int errors;
  int op_index;
  int load_index;
  int store_index;
  int loads_accepted;
  int stores_accepted;
  int outstanding;
  int max_outstanding;
  int last_progress;
  int next_report;
  int stop_cycle;
  int reset_delay;
  bit op_offered;
  bit load_offered;

  // Tags
  bit pending [TAGS];
  int accept_cycle [TAGS];
  int beat_cycle [TAGS];
  logic [1:0] tag_opcode [TAGS];
  bit tag_calibrate [TAGS];
  int tag_group [TAGS];
  int load_tags [MAX_OPS];
  int store_tags [MAX_OPS];

  // LOADs that have only LOADs or returned operations before them, and when they were accepted
  int others_outstanding;
  int others_at_start;
  bit load_free [MAX_OPS];
  int load_accept_cycle [MAX_OPS];
  int last_beat_cycle;
  int back_to_back_beats;
  int ready_checks;

  // Link behaviour
  int op_gap_percent;
  int load_gap_percent;
  int store_low_percent;
  bit long_store_stalls;
  bit store_blocked;
  bit beat_after_op;
  bit junk_when_idle;
  int store_low_left;
  int load_release_cycle;
  int store_release_cycle;
  bit beats_held;
  int late_groups;
  bit hold_stores_for_loads;
  bit stores_alike;
  int alike_beats;

  // Reset and output checks
  int reset_left;
  int reset_low_run;
  logic [2:0] low_history;
  bit checks_enabled;
  bit awaiting_ready;
  int release_cycle;
  int ready_rise_cycle;
  bit first_op_pending;
  bit first_beat_pending;
  bit store_hold_expected;
  int store_wait_run = 0;
  int store_wait_longest = 0;
  logic [WIDTH-1:0] held_store_data;
  logic [FABRIC_BITS-1:0] fabric_sent;

  // Beat of a LOAD discarded by a reset, kept on the load link
  bit stale_wanted;
  bit stale_offered;
  int stale_from;
  int stale_holds;
  logic [WIDTH-1:0] stale_beat;

  // Configuration as issued, and throughput
  int k_quads;
  int c_pairs;
  logic [LANES-1:0] lane_mask;
  bit report_configs;
  longint macs;
  int products;
  int first_accept_cycle;
  int last_completion_cycle;

  // Completion timing groups
  int product_latency;
  int load_latency;
  int store_latency;
  int group_count;
  int groups_adjacent;
  bit group_wants_store;
  bit group_wants_load;
  int group_offset [MAX_GROUPS];
  int group_done [MAX_GROUPS];
  int group_first [MAX_GROUPS];
  int group_last [MAX_GROUPS];

  // Longest wait of a store beat on st_ready
  always @(posedge clk) begin
    if (st_valid === 1'b1 && st_ready !== 1'b1)
      store_wait_run++;
    else
      store_wait_run = 0;
    if (store_wait_run > store_wait_longest)
      store_wait_longest = store_wait_run;
  end

  // Random numbers that repeat across simulators
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [WIDTH-1:0] random_beat();
    logic [WIDTH-1:0] value;
    for (int word = 0; word < LANES; word++)
      value[32*word +: 32] = next_random();
    return value;
  endfunction

  // CRC-32 of 32-bit words, for the digests of a program and of its transfers
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc ^ word;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      value = (value >> 1) ^ (32'hEDB88320 & {32{value[0]}});
    return value;
  endfunction

  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [WIDTH-1:0] beat);
    logic [31:0] value;
    value = crc;
    for (int word = 0; word < LANES; word++)
      value = crc_word(value, beat[32*word +: 32]);
    return value;
  endfunction

  // Error report
  task automatic report_error(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Load one case
  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    meta[0] = '1;
    meta[1] = '1;
    meta[2] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    op_count = meta[0];
    load_count = meta[1];
    store_count = meta[2];
    if ($isunknown({meta[0], meta[1], meta[2]}) || op_count < 1 || op_count > MAX_OPS
        || load_count < 0 || load_count > MAX_BEATS || store_count < 0 || store_count > MAX_BEATS) begin
      report_error($sformatf("case %s is missing or too large", name));
      finish_run();
    end
    $readmemh({folder, "ops.hex"}, ops, 0, op_count - 1);
    if (load_count > 0)
      $readmemh({folder, "ld.hex"}, load_beats, 0, load_count - 1);
    if (store_count > 0 && !stores_alike)
      $readmemh({folder, "st.hex"}, store_beats, 0, store_count - 1);

    // Digest the program, so that runs of different programs are told apart
    program_digest = '1;
    for (int index = 0; index < op_count; index++) begin
      program_digest = crc_word(program_digest, ops[index][31:0]);
      program_digest = crc_word(program_digest, ops[index][63:32]);
    end
    for (int index = 0; index < load_count; index++)
      program_digest = crc_beat(program_digest, load_beats[index]);
    if (!stores_alike)
      for (int index = 0; index < store_count; index++)
        program_digest = crc_beat(program_digest, store_beats[index]);
    program_digest = ~program_digest;
    $display("case %s: %0d ops, %0d load beats, %0d store beats, program digest %08h",
             name, op_count, load_count, store_count, program_digest);
  endtask

  // Start a program from its first op
  task automatic start_program();
    op_index = 0;
    load_index = 0;
    store_index = 0;
    loads_accepted = 0;
    stores_accepted = 0;
    op_offered = 0;
    load_offered = 0;
    stop_cycle = -1;
    last_beat_cycle = -1;
    load_release_cycle = 0;
    store_release_cycle = 0;
    beats_held = 0;
    first_accept_cycle = -1;
    last_completion_cycle = -1;
    macs = 0;
    products = 0;
    last_progress = cycle;
  endtask

  // Forget every operation that a reset discards
  task automatic forget_outstanding();
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag] = 0;
      tag_group[tag] = -1;
    end
    outstanding = 0;
    others_outstanding = 0;
    k_quads = LANES / 4;
    c_pairs = 8;
    lane_mask = '1;
  endtask

  function automatic bit program_done();
    return op_index == op_count && load_index == load_count && store_index == store_count
        && outstanding == 0 && reset_left == 0;
  endfunction

  // Outputs of this cycle
  task automatic check_outputs(input bit quiet);
    if (!checks_enabled)
      return;
    if ($isunknown({op_ready, ld_ready, st_valid, cpl_valid}))
      report_error($sformatf("unknown control output: op_ready %b ld_ready %b st_valid %b cpl_valid %b",
                             op_ready, ld_ready, st_valid, cpl_valid));
    if (quiet && (op_ready !== 1'b0 || ld_ready !== 1'b0 || st_valid !== 1'b0 || cpl_valid !== 1'b0))
      report_error($sformatf("output high in reset or within three cycles of its release: op_ready %b ld_ready %b st_valid %b cpl_valid %b",
                             op_ready, ld_ready, st_valid, cpl_valid));
    if (awaiting_ready && !quiet) begin
      if (op_ready === 1'b1) begin
        awaiting_ready = 0;
        ready_rise_cycle = cycle;
        $display("cycle %0d: op_ready rose %0d cycles after reset release", cycle, cycle - release_cycle);
      end else begin
        if (ld_ready !== 1'b0 || st_valid !== 1'b0 || cpl_valid !== 1'b0)
          report_error("ld_ready, st_valid or cpl_valid high before op_ready rose after reset");
        if (cycle - release_cycle > READY_TIMEOUT) begin
          report_error($sformatf("op_ready still low %0d cycles after reset release", cycle - release_cycle));
          finish_run();
        end
      end
    end
    if (store_hold_expected && (st_valid !== 1'b1 || st_data !== held_store_data))
      report_error("st_valid or st_data changed while st_ready was low");
  endtask

  // Completion port
  task automatic take_completion();
    int tag;
    int group;
    int latency;
    if (!checks_enabled || cpl_valid !== 1'b1)
      return;
    if ($isunknown(cpl_tag)) begin
      report_error("unknown cpl_tag with cpl_valid high");
      return;
    end
    tag = cpl_tag;
    if (!pending[tag]) begin
      report_error($sformatf("completion of tag %0d, which is not outstanding", tag));
      return;
    end
    pending[tag] = 0;
    outstanding--;
    if (tag_opcode[tag] != OPCODE_LOAD)
      others_outstanding--;
    last_completion_cycle = cycle;
    last_progress = cycle;

    // Measure lone ops
    if (tag_calibrate[tag]) begin
      case (tag_opcode[tag])
        OPCODE_MMA: product_latency = cycle - accept_cycle[tag];
        OPCODE_LOAD: load_latency = cycle - beat_cycle[tag];
        OPCODE_STORE: store_latency = cycle - beat_cycle[tag];
        default: ;
      endcase
      latency = tag_opcode[tag] == OPCODE_MMA ? cycle - accept_cycle[tag] : cycle - beat_cycle[tag];
      $display("cycle %0d: lone op %0d (opcode %0d) completed %0d cycles after it started",
               cycle, tag, tag_opcode[tag], latency);
    end

    // Close timing groups
    group = tag_group[tag];
    if (group >= 0) begin
      tag_group[tag] = -1;
      if (group_done[group] == 0)
        group_first[group] = cycle;
      group_last[group] = cycle;
      group_done[group]++;
      if (group_done[group] == 3) begin
        $display("cycle %0d: group %0d (offset %0d): product, store and load returned within %0d cycles",
                 cycle, group, group_offset[group], group_last[group] - group_first[group] + 1);
        if (group_last[group] - group_first[group] <= 2)
          groups_adjacent++;
      end
    end
  endtask

  // Fabric stage
  task automatic check_fabric();
    if (fab_out !== fabric_sent)
      report_error("fab_out is not fab_in of the previous cycle");
    for (int word = 0; word < FABRIC_BITS / 32; word++)
      fabric_sent[32*word +: 32] = next_random();
    fab_in = fabric_sent;
  endtask

  // Reset pin
  task automatic drive_reset();
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      reset_low_run++;
      if (reset_low_run >= RESET_SETTLE_CYCLES)
        checks_enabled = 1;
    end else begin
      if (rst_n !== 1'b1) begin
        release_cycle = cycle;
        awaiting_ready = 1;
        first_op_pending = 1;
        first_beat_pending = 1;
        $display("cycle %0d: reset released", cycle);
        if (stale_offered) begin
          stale_holds++;
          $display("cycle %0d: stale load beat held across the reset", cycle);
        end
      end
      rst_n = 1'b1;
      reset_low_run = 0;
    end
  endtask

  // Store link
  function automatic bit choose_store_ready();
    bit short_stall;
    logic [31:0] length;
    if (store_blocked || cycle < store_release_cycle)
      return 0;
    if (hold_stores_for_loads && (beats_held || load_index < loads_accepted))
      return 0;
    if (long_store_stalls) begin
      if (store_low_left > 0) begin
        store_low_left--;
        return 0;
      end
      if (chance(4)) begin
        short_stall = chance(50);
        length = next_random();
        store_low_left = short_stall ? length % 8 : 20 + length % 180;
        return 0;
      end
      return 1;
    end
    return !chance(store_low_percent);
  endfunction

  task automatic drive_store();
    st_ready = choose_store_ready();
    store_hold_expected = 0;

    if (!checks_enabled || st_valid !== 1'b1)
      return;
    if (st_ready) begin
      transfer_digest = crc_word(transfer_digest, {2'd2, 30'(cycle)});
      if (store_index >= store_count) begin
        report_error("store beat beyond the program's stores");
      end else if (stores_alike) begin
        check_lanes_alike();
        if (store_index < stores_accepted)
          beat_cycle[store_tags[store_index]] = cycle;
        else
          report_error("store beat before its STORE was accepted");
      end else begin
        if (st_data !== store_beats[store_index]) begin
          for (int lane = 0; lane < LANES; lane++)
            if (st_data[32*lane +: 32] !== store_beats[store_index][32*lane +: 32])
              $display("  store beat %0d lane %0d: got %h, expected %h", store_index, lane,
                       st_data[32*lane +: 32], store_beats[store_index][32*lane +: 32]);
          report_error($sformatf("store beat %0d of case %s differs from the model", store_index, case_name));
        end
        if (store_index < stores_accepted)
          beat_cycle[store_tags[store_index]] = cycle;
        else
          report_error("store beat before its STORE was accepted");
      end
      store_index++;
      last_progress = cycle;
    end else if (rst_n === 1'b1) begin
      store_hold_expected = 1;
      held_store_data = st_data;
    end
  endtask

  // Undefined registers after a reset that every lane went through alike
  task automatic check_lanes_alike();
    bit differs;
    differs = 0;
    for (int lane = 1; lane < LANES; lane++)
      if (st_data[32*lane +: 32] !== st_data[31:0]) begin
        $display("  store beat %0d lane %0d: got %h, lane 0 holds %h", store_index, lane,
                 st_data[32*lane +: 32], st_data[31:0]);
        differs = 1;
      end
    if (differs)
      report_error($sformatf("store beat %0d of case %s: the lanes differ after a reset", store_index, case_name));
    alike_beats++;
  endtask

  // Offers are held back only in the first cycle of a reset, when a registered ready may still be high
  function automatic bit offer_allowed();
    return rst_n === 1'b1 || (checks_enabled && reset_low_run >= 2);
  endfunction

  // Operation link
  function automatic bit op_allowed();
    if (!offer_allowed() || op_index >= op_count)
      return 0;
    if (ops[op_index][HINT_BARRIER] && outstanding != 0)
      return 0;
    return 1;
  endfunction

  task automatic accept_op();
    logic [63:0] op;
    int tag;
    op = ops[op_index];
    tag = op[61:54];
    if (pending[tag])
      report_error($sformatf("tag %0d offered again while outstanding", tag));
    pending[tag] = 1;
    accept_cycle[tag] = cycle;
    beat_cycle[tag] = cycle;
    tag_opcode[tag] = op[63:62];
    tag_calibrate[tag] = op[HINT_CALIBRATE];
    tag_group[tag] = -1;
    outstanding++;
    if (op[63:62] != OPCODE_LOAD)
      others_outstanding++;
    transfer_digest = crc_word(transfer_digest, {2'd0, 30'(cycle)});
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    if (outstanding > MAX_OUTSTANDING)
      report_error($sformatf("%0d operations accepted and not yet returned", outstanding));
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;

    case (op[63:62])
      OPCODE_MMA: begin
        products++;
        macs += longint'($countones(lane_mask)) * 4 * k_quads * 2 * c_pairs;
        if (op[HINT_COLLIDE])
          open_group(tag);
      end
      OPCODE_LOAD: begin
        load_tags[loads_accepted] = tag;
        load_free[loads_accepted] = others_at_start == 0;
        load_accept_cycle[loads_accepted] = cycle;
        loads_accepted++;
        if (group_wants_load) begin
          tag_group[tag] = group_count - 1;
          group_wants_load = 0;
        end
      end
      OPCODE_STORE: begin
        store_tags[stores_accepted] = tag;
        stores_accepted++;
        if (group_wants_store) begin
          tag_group[tag] = group_count - 1;
          group_wants_store = 0;
        end
      end
      default: begin
        k_quads = op[1:0] + 1;
        if (k_quads > LANES / 4)
          k_quads = LANES / 4;
        c_pairs = op[4:2] + 1;

        // A mask with no lane present keeps the lane enable
        if (op[16 +: LANES] != '0)
          lane_mask = op[16 +: LANES];
        if (report_configs)
          $display("cycle %0d: CONFIG %0d k-quads, %0d C pairs, mask %04h, lanes enabled %04h",
                   cycle, k_quads, c_pairs, op[31:16], lane_mask);
      end
    endcase

    if (op[HINT_LATE])
      beats_held = 1;
    if (op[63:62] == OPCODE_MMA && beats_held) begin
      load_release_cycle = cycle + LATE_DELAYS[late_groups % 6];
      beats_held = 0;
      late_groups++;
    end
    if (op[HINT_RESET])
      stop_cycle = cycle + reset_delay;
    op_index++;
    last_progress = cycle;
  endtask

  task automatic drive_ops();
    bit gap;
    gap = chance(op_gap_percent) && !first_op_pending;
    if (!op_offered && op_allowed() && !gap) begin
      op_offered = 1;
      op_data = ops[op_index] & ~HINT_MASK;
    end
    if (!offer_allowed())
      op_offered = 0;
    op_valid = op_offered;
    if (!op_offered && junk_when_idle) begin
      op_data[31:0] = next_random();
      op_data[63:32] = next_random();
    end
    if (op_offered && checks_enabled && op_ready === 1'b1) begin
      if (first_op_pending) begin
        if (cycle != ready_rise_cycle)
          report_error("first op after reset not taken in the first cycle op_ready was high");
        $display("cycle %0d: first op after reset accepted", cycle);
        first_op_pending = 0;
      end
      accept_op();
      op_offered = 0;
    end
  endtask

  // Load link
  task automatic drive_loads(input int loads_before);
    bit gap;
    bit ready_expected;
    if (checks_enabled && ld_ready === 1'b1 && loads_before <= load_index)
      report_error("ld_ready high while no accepted LOAD waits for its beat");

    // Hold ld_ready to its cycle for a LOAD with only LOADs or returned operations before it
    if (checks_enabled && rst_n === 1'b1 && !stale_offered && load_index < loads_before && load_free[load_index]) begin
      ready_expected = cycle >= load_accept_cycle[load_index] + LOAD_READY_DELAY;
      ready_checks++;
      if (ld_ready !== ready_expected)
        report_error($sformatf("ld_ready %b, expected %b: load %0d was accepted in cycle %0d, the previous beat was taken in cycle %0d",
                               ld_ready, ready_expected, load_index, load_accept_cycle[load_index], last_beat_cycle));
    end

    // Offer the stale beat up to the cycle in which the first LOAD after the reset is accepted
    if (stale_offered) begin
      ld_valid = 1'b1;
      ld_data = stale_beat;
      if (checks_enabled && ld_ready === 1'b1) begin
        if (cycle == stale_from)
          report_error("held load beat taken in the first cycle of the reset, so none was held across it");
        else
          report_error("ld_ready high while the beat of a LOAD discarded by the reset is offered");
        stale_offered = 0;
      end else if (cycle > stale_from && loads_accepted > 0) begin
        $display("cycle %0d: first LOAD after the reset accepted, stale load beat withdrawn after %0d cycles",
                 cycle, cycle - stale_from + 1);
        stale_offered = 0;
      end
      return;
    end

    gap = chance(load_gap_percent) && !first_beat_pending;
    // Release held beats when no further op can be accepted
    if (beats_held && outstanding >= MAX_OUTSTANDING) begin
      beats_held = 0;
      $display("cycle %0d: held load beats released with %0d ops outstanding", cycle, outstanding);
    end
    if (!load_offered && offer_allowed() && !beats_held && load_index < load_count && cycle >= load_release_cycle
        && (!beat_after_op || load_index < loads_before) && !gap) begin
      load_offered = 1;
      ld_data = load_beats[load_index];
    end
    if (!offer_allowed())
      load_offered = 0;
    ld_valid = load_offered;
    if (!load_offered && junk_when_idle)
      ld_data = random_beat();
    if (first_beat_pending && checks_enabled && ld_ready === 1'b1) begin
      if (!load_offered)
        report_error("first load beat after reset not offered in the first cycle ld_ready was high");
      $display("cycle %0d: first load beat after reset accepted", cycle);
      first_beat_pending = 0;
    end
    if (load_offered && checks_enabled && ld_ready === 1'b1) begin
      if (load_index < loads_before)
        beat_cycle[load_tags[load_index]] = cycle;
      if (hold_stores_for_loads && others_outstanding > 0 && last_beat_cycle == cycle - 1)
        back_to_back_beats++;
      last_beat_cycle = cycle;
      transfer_digest = crc_word(transfer_digest, {2'd1, 30'(cycle)});
      load_index++;
      load_offered = 0;
      last_progress = cycle;
    end
  endtask

  // Timing group of a product, a store and a load
  task automatic open_group(input int tag);
    int target;
    if (group_count >= MAX_GROUPS || product_latency < 0 || load_latency < 0 || store_latency < 0) begin
      report_error("timing group before every lone op was measured");
      return;
    end
    group_offset[group_count] = OFFSETS[group_count % 8];
    group_done[group_count] = 0;
    tag_group[tag] = group_count;
    target = cycle + product_latency + group_offset[group_count];
    load_release_cycle = target - load_latency;
    store_release_cycle = target - store_latency;
    group_wants_store = 1;
    group_wants_load = 1;
    group_count++;
  endtask

  // One clock cycle, at the falling edge
  task automatic cycle_step();
    bit quiet;
    int loads_before;
    cycle++;
    loads_before = loads_accepted;
    others_at_start = others_outstanding;
    quiet = checks_enabled && low_history != 3'b000;
    check_outputs(quiet);
    take_completion();
    check_fabric();
    drive_reset();
    drive_store();
    drive_ops();
    drive_loads(loads_before);
    low_history = {low_history[1:0], !rst_n};

    if (cycle >= next_report) begin
      $display("cycle %0d: ops %0d/%0d, load beats %0d/%0d, store beats %0d/%0d, outstanding %0d",
               cycle, op_index, op_count, load_index, load_count, store_index, store_count, outstanding);
      next_report += REPORT_INTERVAL;
    end
    if (cycle - last_progress > PROGRESS_TIMEOUT) begin
      report_error($sformatf("no transfer or completion for %0d cycles: ops %0d/%0d, load beats %0d/%0d, store beats %0d/%0d, outstanding %0d",
                             PROGRESS_TIMEOUT, op_index, op_count, load_index, load_count,
                             store_index, store_count, outstanding));
      finish_run();
    end
    if (cycle >= CYCLE_LIMIT) begin
      report_error("cycle limit reached");
      finish_run();
    end
  endtask

  // Run the loaded program to its end, or to its reset point
  task automatic run_program();
    while (!program_done()) begin
      @(negedge clk);
      cycle_step();
      if (stop_cycle >= 0 && cycle >= stop_cycle)
        return;
    end
    $display("cycle %0d: case %s complete", cycle, case_name);
  endtask

  // Idle cycles in which nothing may arrive
  task automatic drain();
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      cycle_step();
    end
    if (st_valid === 1'b1)
      report_error("store beat left after the program ended");
    $display("cycle %0d: test %s, seed %0d, transfer digest %08h, ld_ready held to its cycle in %0d cycles",
             cycle, test_name, seed, transfer_digest, ready_checks);
  endtask

  // Reset in mid-traffic
  task automatic reset_now(input string next_case, input int low_cycles);
    int in_flight [4];
    in_flight = '{0, 0, 0, 0};
    for (int tag = 0; tag < TAGS; tag++)
      if (pending[tag])
        in_flight[tag_opcode[tag]]++;
    $display("cycle %0d: reset with %0d products, %0d loads, %0d stores and %0d configurations outstanding",
             cycle + 1, in_flight[OPCODE_MMA], in_flight[OPCODE_LOAD], in_flight[OPCODE_STORE], in_flight[OPCODE_CONFIG]);
    if (outstanding == 0)
      report_error("the reset found no operation in flight");
    reset_left = low_cycles;

    // Keep a beat that the unit holds back valid through the reset
    if (stale_wanted) begin
      if (load_offered && load_index < loads_accepted) begin
        stale_offered = 1;
        stale_beat = load_beats[load_index];
        stale_from = cycle + 1;
        $display("cycle %0d: reset while the beat of load %0d (tag %0d) waits on ld_ready, kept valid",
                 cycle + 1, load_index, load_tags[load_index]);
      end else begin
        report_error("the reset found no load beat held back by the unit");
      end
      stale_wanted = 0;
    end
    @(negedge clk);
    cycle_step();
    forget_outstanding();
    load_case(next_case);
    start_program();
  endtask

  // Test runs
  task automatic run_workload(input string name, input string figure);
    real efficiency;
    int cycles;
    load_case(name);
    start_program();
    run_program();
    drain();
    cycles = last_completion_cycle - first_accept_cycle;
    efficiency = real'(macs) / (8.0 * LANES * cycles);
    $display("%0d products in %0d cycles, %0d operations outstanding at most", products, cycles, max_outstanding);
    if (figure == "workload")
      $display("FIGURE lanes %0d", LANES);
    $display("FIGURE %s_macs %0d", figure, macs);
    $display("FIGURE %s_cycles %0d", figure, cycles);
    $display("FIGURE %s_efficiency %0.4f", figure, efficiency);
    if (figure == "workload" && efficiency < 0.90)
      report_error($sformatf("workload efficiency %0.4f is below 0.90", efficiency));
  endtask

  task automatic run_collisions();
    beat_after_op = 1;
    load_case("review_r4");
    start_program();
    run_program();
    drain();
    $display("%0d of %0d groups returned their three tags in adjacent cycles", groups_adjacent, group_count);
    if (group_count == 0 || groups_adjacent == 0)
      report_error("no product, store and load finished together");
  endtask

  task automatic run_reset_mid();
    op_gap_percent = 20;
    load_gap_percent = 20;
    store_low_percent = 20;
    junk_when_idle = 1;

    // Reset among products, loads and stores
    reset_delay = 6 + seed % 4;
    load_case("reset_mid_busy");
    start_program();
    run_program();
    reset_now("reset_mid_frozen", MID_RESET_CYCLES);

    // Reset while a full store queue freezes the unit and a load beat waits
    store_blocked = 1;
    stale_wanted = 1;
    reset_delay = 60;
    run_program();
    reset_now("reset_mid_fresh", MID_RESET_CYCLES);
    store_blocked = 0;

    // Fresh program, offered from the first cycle after reset
    run_program();
    drain();

    // One-cycle resets while frozen, each followed by loads of the C pairs
    // that the discarded steps held, which those steps must never overwrite
    for (int round_number = 0; round_number < SHORT_RESET_ROUNDS; round_number++) begin
      load_case($sformatf("reset_short_%0d", round_number));
      start_program();
      store_blocked = 1;
      run_program();
      reset_now($sformatf("reset_reload_%0d", round_number), 1);
      store_blocked = 0;
      run_program();
      drain();
    end

    // Resets in mid-product after every lane took the same words, read back lane by lane
    for (int round_number = 0; round_number < 2; round_number++) begin
      load_case($sformatf("reset_alike_%0d", round_number));
      start_program();
      reset_delay = ALIKE_RESET_DELAY;
      run_program();
      stores_alike = 1;
      reset_now($sformatf("reset_alike_check_%0d", round_number), ALIKE_RESET_CYCLES[round_number]);
      run_program();
      drain();
      stores_alike = 0;
    end

    $display("stale load beats held across a reset: %0d", stale_holds);
    if (stale_holds == 0)
      report_error("no load beat was held across a reset");
    $display("store beats read back with every lane alike after a reset: %0d", alike_beats);
    if (alike_beats != 2 * 32)
      report_error("not every register was read back after the resets that every lane went through alike");
  endtask

  task automatic run_stall();
    long_store_stalls = 1;
    load_case("stall");
    start_program();
    run_program();
    drain();

    // Load beats back to back while younger stores freeze the unit
    long_store_stalls = 0;
    hold_stores_for_loads = 1;
    beat_after_op = 1;
    load_case("load_ready");
    start_program();
    run_program();
    drain();
    hold_stores_for_loads = 0;
    beat_after_op = 0;
    $display("load beats taken back to back with the store link held: %0d", back_to_back_beats);
    if (back_to_back_beats < 20)
      report_error("too few load beats were taken back to back while the store link was held");
  endtask

  task automatic run_config_keep();
    report_configs = 1;
    load_case("config_keep");
    start_program();
    reset_delay = KEEP_RESET_DELAY;
    run_program();
    if (store_index != store_count)
      report_error($sformatf("%0d of %0d store beats compared before the reset", store_index, store_count));
    $display("%0d products accepted before the reset, %0d multiply-accumulates", products, macs);

    // Reset in a product, then a zero mask as the first op
    reset_now("config_keep_reset", MID_RESET_CYCLES);
    run_program();
    drain();
    $display("%0d products accepted after the reset, %0d multiply-accumulates", products, macs);
  endtask

  task automatic finish_run();
    $display("test %s: %0d cycles, longest store wait %0d cycles, %0d errors", test_name, cycle, store_wait_longest, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Bench state at time zero
  task automatic clear_state();
    cycle = 0;
    errors = 0;
    next_report = REPORT_INTERVAL;
    max_outstanding = 0;
    op_gap_percent = 0;
    load_gap_percent = 0;
    store_low_percent = 0;
    long_store_stalls = 0;
    store_blocked = 0;
    beat_after_op = 0;
    junk_when_idle = 0;
    store_low_left = 0;
    reset_left = RESET_CYCLES;
    reset_low_run = 0;
    low_history = 3'b000;
    checks_enabled = 0;
    awaiting_ready = 0;
    release_cycle = 0;
    ready_rise_cycle = -1;
    first_op_pending = 0;
    first_beat_pending = 0;
    store_hold_expected = 0;
    reset_delay = 0;
    product_latency = -1;
    load_latency = -1;
    store_latency = -1;
    group_count = 0;
    groups_adjacent = 0;
    group_wants_store = 0;
    group_wants_load = 0;
    late_groups = 0;
    hold_stores_for_loads = 0;
    stores_alike = 0;
    alike_beats = 0;
    back_to_back_beats = 0;
    ready_checks = 0;
    last_beat_cycle = -1;
    transfer_digest = '1;
    stale_wanted = 0;
    stale_offered = 0;
    stale_from = -1;
    stale_holds = 0;
    report_configs = 0;
    forget_outstanding();
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    st_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_in = '0;
    fabric_sent = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    repeat (32)
      void'(next_random());
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    clear_state();

    case (test_name)
      "workload": run_workload("workload", "workload");
      "workload_ab": run_workload("workload_ab", "workload_ab");
      "random": begin
        op_gap_percent = 5 + next_random() % 40;
        load_gap_percent = 5 + next_random() % 50;
        store_low_percent = 5 + next_random() % 50;
        $display("gaps: op %0d%%, load %0d%%, st_ready low %0d%%", op_gap_percent, load_gap_percent, store_low_percent);
        junk_when_idle = 1;
        load_case($sformatf("random_%0d", seed));
        start_program();
        run_program();
        drain();
      end
      "stall": run_stall();
      "review_r4": run_collisions();
      "reset_mid": run_reset_mid();
      "config_keep": run_config_keep();
      "review_r1": begin
        beat_after_op = 1;
        load_case(test_name);
        start_program();
        run_program();
        drain();
        $display("%0d products waited for late load beats", late_groups);
      end
      "arith", "review_r2": begin
        load_case(test_name);
        start_program();
        run_program();
        drain();
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
