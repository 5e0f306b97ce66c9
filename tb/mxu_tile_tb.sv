// Lane tile testbench

`timescale 1ns / 1ps

module mxu_tile_tb;

  localparam int MAX_VECTORS = 4096;
  localparam int BLOCK_LINES = 32;
  localparam int REGISTERS = 32;
  localparam int RESET_CYCLES = 8;
  localparam int WRITE_AGE = 9;
  localparam int READ_AGE = 3;
  localparam int DRAIN_LIMIT = 400;
  localparam int CYCLE_LIMIT = 100000;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic ctl_step_valid;
  logic [3:0] ctl_a_pair;
  logic [3:0] ctl_c_pair;
  logic ctl_rdo_valid;
  logic [4:0] ctl_rdo_addr;
  logic ctl_stall;
  logic ctl_lane_en;
  logic [127:0] bcst_data;
  logic ldw_valid;
  logic [4:0] ldw_addr;
  logic [31:0] ldw_data;
  logic [31:0] rdo_data;

  mxu_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ctl_step_valid(ctl_step_valid),
    .ctl_a_pair    (ctl_a_pair),
    .ctl_c_pair    (ctl_c_pair),
    .ctl_rdo_valid (ctl_rdo_valid),
    .ctl_rdo_addr  (ctl_rdo_addr),
    .ctl_stall     (ctl_stall),
    .ctl_lane_en   (ctl_lane_en),
    .bcst_data     (bcst_data),
    .ldw_valid     (ldw_valid),
    .ldw_addr      (ldw_addr),
    .ldw_data      (ldw_data),
    .rdo_data      (rdo_data)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A step or a read-out as the spine presents it
  typedef struct packed {
    logic step;
    logic [3:0] a_pair;
    logic [3:0] c_pair;
    logic [127:0] block;
    logic [31:0] result_even;
    logic [31:0] result_odd;
    logic check_inputs;
    logic [63:0] a_value;
    logic [63:0] c_value;
    logic read;
    logic [4:0] read_register;
  } item_t;

  // An item in the tile pipeline and the unfrozen cycles it has spent there
  typedef struct packed {
    item_t item;
    logic [7:0] age;
  } token_t;

  typedef struct packed {
    logic [4:0] address;
    logic [31:0] data;
  } write_t;

  // Vectors: a (four BF16), b (four BF16), c, expected
  logic [191:0] vectors [0:MAX_VECTORS-1];
  int vector_count;

  // State
  string test_name;
  int seed;
  logic [31:0] random_state;
  int cycle;
  int errors;
  int steps_done;
  int reads_done;
  item_t stream [$];
  token_t tokens [$];
  write_t load_queue [$];
  item_t on_pins;
  bit load_pending;
  write_t pending_load;
  logic [1:0] stall_history;
  bit frozen_last;
  int frozen_cycles;
  int stall_percent;
  int stall_left;
  bit lane_enable;
  logic [31:0] registers [REGISTERS];
  bit known [REGISTERS];
  logic [31:0] rdo_expected;
  bit rdo_known;
  write_t writes [$];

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

  task automatic report_error(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Items
  function automatic item_t idle_item();
    item_t item;
    item = '0;
    return item;
  endfunction

  function automatic item_t read_item(input int register);
    item_t item;
    item = '0;
    item.read = 1;
    item.read_register = register;
    return item;
  endfunction

  // Step of two vector lines that share A
  function automatic item_t step_item(input int line, input int a_pair, input int c_pair, input bit check);
    item_t item;
    logic [191:0] even;
    logic [191:0] odd;
    even = vectors[line];
    odd = vectors[line + 1];
    item = '0;
    item.step = 1;
    item.a_pair = a_pair;
    item.c_pair = c_pair;
    for (int m = 0; m < 4; m++) begin
      item.block[32*m +: 16] = even[64 + 16*m +: 16];
      item.block[32*m + 16 +: 16] = odd[64 + 16*m +: 16];
    end
    item.result_even = even[31:0];
    item.result_odd = odd[31:0];
    item.check_inputs = check;
    item.a_value = even[191:128];
    item.c_value = {odd[63:32], even[63:32]};
    return item;
  endfunction

  // End-of-cycle events in the tile model
  task automatic age_tokens(input bit frozen);
    token_t kept [$];
    token_t token;
    int register;
    while (tokens.size() > 0) begin
      token = tokens[0];
      tokens.delete(0);
      if (!frozen)
        token.age++;

      // Read-out capture
      if (!frozen && token.item.read && token.age == READ_AGE) begin
        register = token.item.read_register;
        rdo_known = known[register];
        rdo_expected = registers[register];
        token.item.read = 0;
        reads_done++;
      end

      // Operand read
      if (!frozen && token.item.step && token.age == READ_AGE && token.item.check_inputs) begin
        register = 2 * token.item.a_pair;
        if ({registers[register + 1], registers[register]} !== token.item.a_value)
          report_error($sformatf("bench schedule: A pair %0d not loaded before its step", token.item.a_pair));
        register = 2 * token.item.c_pair;
        if ({registers[register + 1], registers[register]} !== token.item.c_value)
          report_error($sformatf("bench schedule: C pair %0d not ready before its step", token.item.c_pair));
      end

      // C pair write-back
      if (!frozen && token.item.step && token.age == WRITE_AGE) begin
        if (lane_enable) begin
          writes.push_back('{address: 5'(2 * token.item.c_pair), data: token.item.result_even});
          writes.push_back('{address: 5'(2 * token.item.c_pair + 1), data: token.item.result_odd});
        end
        token.item.step = 0;
        steps_done++;
      end

      if (token.item.step || token.item.read)
        kept.push_back(token);
    end
    tokens = kept;
  endtask

  // One clock cycle, at the falling edge
  task automatic tick();
    bit frozen;
    write_t write;
    logic [31:0] junk;
    logic [127:0] junk_block;
    item_t next;
    cycle++;
    frozen = stall_history[1];

    // Read-out port holds its last capture
    if (rdo_known && rdo_data !== rdo_expected)
      report_error($sformatf("rdo_data %h, expected %h", rdo_data, rdo_expected));

    // Spine registers advance unless the last cycle froze
    if (!frozen_last) begin
      for (int word = 0; word < 4; word++)
        junk_block[32*word +: 32] = next_random();
      bcst_data = on_pins.step ? on_pins.block : junk_block;
      // Queues are read by index and then trimmed, because pop_front of a
      // wide packed struct returned zeros in the simulator
      next = idle_item();
      if (stream.size() > 0) begin
        next = stream[0];
        stream.delete(0);
      end
      on_pins = next;
      junk = next_random();
      ctl_step_valid = next.step;
      ctl_a_pair = next.step ? next.a_pair : junk[3:0];
      ctl_c_pair = next.step ? next.c_pair : junk[7:4];
      ctl_rdo_valid = next.read;
      ctl_rdo_addr = next.read ? next.read_register : junk[12:8];
      if (next.step || next.read)
        tokens.push_back('{item: next, age: 8'd0});
    end

    // Reads see writes that landed before this cycle
    age_tokens(frozen);
    if (load_pending)
      writes.push_back(pending_load);
    for (int first = 0; first < writes.size(); first++)
      for (int second = first + 1; second < writes.size(); second++)
        if (writes[first].address == writes[second].address)
          report_error($sformatf("bench schedule: two writes to r%0d in one cycle", writes[first].address));
    while (writes.size() > 0) begin
      write = writes[0];
      writes.delete(0);
      registers[write.address] = write.data;
      known[write.address] = 1;
    end

    // Load port, never frozen
    load_pending = load_queue.size() > 0;
    if (load_pending) begin
      pending_load = load_queue[0];
      load_queue.delete(0);
    end
    junk = next_random();
    ldw_valid = load_pending;
    ldw_addr = load_pending ? pending_load.address : junk[4:0];
    ldw_data = load_pending ? pending_load.data : junk;

    // Stall pin
    if (stall_left > 0) begin
      ctl_stall = 1'b1;
      stall_left--;
    end else begin
      ctl_stall = chance(stall_percent);
    end
    ctl_lane_en = lane_enable;
    stall_history = {stall_history[0], ctl_stall};
    frozen_last = frozen;
    if (frozen)
      frozen_cycles++;

    if (cycle >= CYCLE_LIMIT) begin
      report_error("cycle limit reached");
      finish_run();
    end
  endtask

  // One planned cycle: an optional load write and one spine item
  task automatic plan(input bit load, input int address, input logic [31:0] data, input item_t item);
    if (load)
      load_queue.push_back('{address: 5'(address), data: data});
    stream.push_back(item);
    @(negedge clk);
    tick();
  endtask

  task automatic plan_item(input item_t item);
    plan(0, 0, '0, item);
  endtask

  // Wait until every item has left the pipeline
  task automatic drain();
    int waited;
    waited = 0;
    while (stream.size() > 0 || tokens.size() > 0 || load_queue.size() > 0 || load_pending
           || on_pins.step || on_pins.read) begin
      @(negedge clk);
      tick();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        report_error("pipeline did not drain");
        finish_run();
      end
    end
  endtask

  task automatic read_registers(input int first, input int count);
    for (int register = first; register < first + count; register++)
      plan_item(read_item(register));
    drain();
  endtask

  // One block of 32 vector lines
  task automatic run_block(input int block, input int mode, input bit check);
    int line;
    int a_base;
    int c_base;
    logic [191:0] even;
    logic [191:0] odd;
    int load_address [32];
    logic [31:0] load_data [32];
    item_t item;

    line = block * BLOCK_LINES;
    a_base = block % 2 == 0 ? 0 : 16;
    c_base = 16 - a_base;

    // Vector pairs share A, and the second half chains on the first
    for (int pair = 0; pair < 16; pair++)
      if (vectors[line + 2*pair][191:128] !== vectors[line + 2*pair + 1][191:128])
        report_error($sformatf("vector lines %0d and %0d do not share A", line + 2*pair, line + 2*pair + 1));
    for (int index = 0; index < 16; index++)
      if (vectors[line + 16 + index][191:128] !== vectors[line + index][191:128]
          || vectors[line + 16 + index][63:32] !== vectors[line + index][31:0])
        report_error($sformatf("vector line %0d does not chain on line %0d", line + 16 + index, line + index));

    // Load writes of the first half
    for (int pair = 0; pair < 8; pair++) begin
      even = vectors[line + 2*pair];
      odd = vectors[line + 2*pair + 1];
      load_address[4*pair] = a_base + 2*pair;
      load_data[4*pair] = even[159:128];
      load_address[4*pair + 1] = a_base + 2*pair + 1;
      load_data[4*pair + 1] = even[191:160];
      load_address[4*pair + 2] = c_base + 2*pair;
      load_data[4*pair + 2] = even[63:32];
      load_address[4*pair + 3] = c_base + 2*pair + 1;
      load_data[4*pair + 3] = odd[63:32];
    end

    case (mode)
      0: begin
        // Loads, steps with the write-back timed by reads, read back, chain, read back
        for (int slot = 0; slot < 32; slot++)
          plan(1, load_address[slot], load_data[slot], idle_item());
        for (int pair = 0; pair < 9; pair++) begin
          item = pair < 8 ? step_item(line + 2*pair, a_base/2 + pair, c_base/2 + pair, check) : idle_item();
          if (pair == 6 || pair == 7) begin
            item.read = 1;
            item.read_register = c_base;
          end
          if (pair == 8) begin
            item.read = 1;
            item.read_register = c_base + 1;
          end
          plan_item(item);
        end
        drain();
        read_registers(c_base, 16);
        for (int pair = 0; pair < 8; pair++)
          plan_item(step_item(line + 16 + 2*pair, a_base/2 + pair, c_base/2 + pair, check));
        drain();
        read_registers(c_base, 16);
      end
      1: begin
        // Each step in the cycle of its last load, the chained steps between them
        for (int slot = 0; slot <= 40; slot++) begin
          if (slot < 32 && slot % 4 == 3)
            item = step_item(line + 2*(slot/4), a_base/2 + slot/4, c_base/2 + slot/4, check);
          else if (slot >= 12 && slot % 4 == 0)
            item = step_item(line + 16 + 2*((slot-12)/4), a_base/2 + (slot-12)/4, c_base/2 + (slot-12)/4, check);
          else
            item = idle_item();

          // Read each first-half result as soon as it is written
          if (slot >= 10 && (slot - 10) % 4 < 2) begin
            item.read = 1;
            item.read_register = c_base + 2*((slot - 10)/4) + (slot - 10) % 4;
          end
          if (slot < 32)
            plan(1, load_address[slot], load_data[slot], item);
          else
            plan_item(item);
        end
        drain();
        read_registers(c_base, 16);
      end
      default: begin
        // Sixteen steps back to back, each C pair read again eight steps later
        for (int slot = 0; slot < 32; slot++)
          plan(1, load_address[slot], load_data[slot], idle_item());
        for (int slot = 0; slot < 22; slot++) begin
          if (slot < 16)
            item = step_item(line + 2*slot, a_base/2 + slot % 8, c_base/2 + slot % 8, check);
          else
            item = idle_item();

          // Read first-half results between their write and the chained write
          if (slot >= 7) begin
            item.read = 1;
            item.read_register = c_base + slot - 7;
          end
          plan_item(item);
        end
        drain();
        read_registers(c_base, 16);
      end
    endcase
  endtask

  // Tests
  task automatic run_dpu();
    int blocks;
    blocks = vector_count / BLOCK_LINES;
    for (int block = 0; block < blocks; block++) begin
      run_block(block, block % 3, 1);
      if (block % 8 == 7)
        $display("cycle %0d: %0d of %0d vector blocks done", cycle, block + 1, blocks);
    end
  endtask

  task automatic run_freeze();
    int blocks;
    blocks = vector_count / BLOCK_LINES;
    if (blocks > 24)
      blocks = 24;
    for (int block = 0; block < blocks; block++) begin
      stall_percent = block % 4 == 0 ? 0 : 5 * (block % 4);
      if (block % 6 == 5)
        stall_left = 30;
      run_block(block, block % 3, 1);
      if (block % 4 == 3)
        $display("cycle %0d: %0d of %0d vector blocks done, %0d frozen cycles", cycle, block + 1, blocks, frozen_cycles);
    end
    stall_percent = 0;
    if (frozen_cycles == 0)
      report_error("no cycle was frozen");
  endtask

  task automatic run_lane_disable();
    int blocks;
    blocks = vector_count / BLOCK_LINES;
    if (blocks > 12)
      blocks = 12;
    for (int block = 0; block < blocks; block++) begin
      lane_enable = block % 2 == 1;
      run_block(block, block % 3, lane_enable);
      $display("cycle %0d: block %0d with the lane %s", cycle, block, lane_enable ? "enabled" : "disabled");
    end
    lane_enable = 1;
  endtask

  task automatic run_regfile();
    logic [31:0] value;

    // Every register written and read back
    for (int pass = 0; pass < 4; pass++) begin
      lane_enable = pass != 2;
      for (int register = 0; register < REGISTERS; register++) begin
        case (pass)
          0: value = next_random();
          1: value = 32'h1 << register;
          2: value = ~(32'h1 << register);
          default: value = {16'(register), ~16'(register)};
        endcase
        plan(1, register, value, idle_item());
      end
      drain();
      read_registers(0, REGISTERS);
      $display("cycle %0d: register pass %0d read back", cycle, pass);
    end
    lane_enable = 1;

    // A read one cycle before, in and after a load write of the same register
    for (int register = 0; register < REGISTERS; register++) begin
      plan_item(read_item(register));
      plan(1, register, next_random(), read_item(register));
      plan_item(read_item(register));
      plan_item(read_item((register + 1) % REGISTERS));
    end
    drain();

    // Back-to-back loads and reads of different registers
    for (int slot = 0; slot < 64; slot++)
      plan(1, slot % REGISTERS, next_random(), read_item((slot + 7) % REGISTERS));
    drain();
    read_registers(0, REGISTERS);
    $display("cycle %0d: register reads around load writes done", cycle);
  endtask

  task automatic finish_run();
    $display("test %s: %0d cycles, %0d steps, %0d reads, %0d frozen cycles, %0d errors",
             test_name, cycle, steps_done, reads_done, frozen_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ctl_step_valid = 1'b0;
    ctl_a_pair = '0;
    ctl_c_pair = '0;
    ctl_rdo_valid = 1'b0;
    ctl_rdo_addr = '0;
    ctl_stall = 1'b0;
    ctl_lane_en = 1'b1;
    bcst_data = '0;
    ldw_valid = 1'b0;
    ldw_addr = '0;
    ldw_data = '0;

    test_name = "dpu";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    repeat (32)
      void'(next_random());
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    cycle = 0;
    errors = 0;
    steps_done = 0;
    reads_done = 0;
    on_pins = idle_item();
    load_pending = 0;
    stall_history = 2'b00;
    frozen_last = 0;
    frozen_cycles = 0;
    stall_percent = 0;
    stall_left = 0;
    lane_enable = 1;
    rdo_known = 0;
    for (int register = 0; register < REGISTERS; register++) begin
      known[register] = 0;
      registers[register] = '0;
    end

    // Vectors end at the first line whose expected value is no FP32 result
    for (int line = 0; line < MAX_VECTORS; line++)
      vectors[line] = '1;
    $readmemh("tests/cases/dpu/vectors.hex", vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][31:0] !== 32'hFFFFFFFF)
      vector_count++;
    $display("%0d vectors", vector_count);
    if (vector_count < BLOCK_LINES) begin
      report_error("tests/cases/dpu/vectors.hex is missing or short");
      finish_run();
    end

    // Reset
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      tick();
    end
    rst_n = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      tick();
    end

    case (test_name)
      "dpu": run_dpu();
      "freeze": run_freeze();
      "lane_disable": run_lane_disable();
      "regfile": run_regfile();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
