// Four-state reset bench of the top

`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam int LANES = 16;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int MID_RESET_CYCLE = 260;
  localparam int RUN_CYCLES = 700;
  localparam int MAX_OPS = 64;

  logic                  clk;
  logic                  rst_n;
  logic                  op_valid;
  logic [63:0]           op_data;
  logic                  op_ready;
  logic                  ld_valid;
  logic [32*LANES-1:0]   ld_data;
  logic                  ld_ready;
  logic                  st_valid;
  logic [32*LANES-1:0]   st_data;
  logic                  st_ready;
  logic                  cpl_valid;
  logic [7:0]            cpl_tag;
  logic [287:0]          fab_in;
  logic [287:0]          fab_out;
  logic                  scan_en;
  logic [4+2*LANES-1:0]  scan_in;
  logic [4+2*LANES-1:0]  scan_out;

  mxu dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .op_valid(op_valid),
    .op_data (op_data),
    .op_ready(op_ready),
    .ld_valid(ld_valid),
    .ld_data (ld_data),
    .ld_ready(ld_ready),
    .st_valid(st_valid),
    .st_data (st_data),
    .st_ready(st_ready),
    .cpl_valid(cpl_valid),
    .cpl_tag (cpl_tag),
    .fab_in  (fab_in),
    .fab_out (fab_out),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Program: configuration, loads of B, A and C, two products, stores of C
  logic [63:0] program_ops [MAX_OPS];
  int          program_length;
  int          program_loads;

  function automatic logic [63:0] operation(logic [1:0] opcode, logic [7:0] tag, logic [31:0] operands);
    return {opcode, tag, 22'h0, operands};
  endfunction

  initial begin
    program_length = 0;
    program_ops[program_length++] = operation(2'd3, 8'd1, {16'hFFFF, 11'h0, 3'd7, 2'd3});
    for (int r = 8; r < 16; r++) program_ops[program_length++] = operation(2'd1, 8'(r), 32'(r));
    for (int r = 0; r < 8; r++) program_ops[program_length++] = operation(2'd1, 8'(32 + r), 32'(r));
    for (int r = 16; r < 32; r++) program_ops[program_length++] = operation(2'd1, 8'(32 + r), 32'(r));
    program_ops[program_length++] = operation(2'd0, 8'd100, 32'b1_01_00);
    program_ops[program_length++] = operation(2'd0, 8'd101, 32'b1_01_00);
    for (int r = 16; r < 32; r++) program_ops[program_length++] = operation(2'd2, 8'(100 + r), 32'(r));
    program_loads = 32;
  end

  // Drive reset, traffic and the checks
  int  cycle;
  int  next_op;
  int  beats_left;
  int  accepted_ops;
  int  accepted_beats;
  int  store_beats;
  int  completions;
  int  unknown_cycles;
  bit  checking;

  task automatic restart();
    next_op = 0;
    beats_left = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    st_ready = 1'b0;
    fab_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    accepted_ops = 0;
    accepted_beats = 0;
    store_beats = 0;
    completions = 0;
    unknown_cycles = 0;
    checking = 1'b0;
    restart();
    $display("reset x top: reset for %0d cycles from an unknown state", RESET_CYCLES);

    while (cycle < RUN_CYCLES) begin
      @(posedge clk);

      // Count what the last edge transferred
      if (rst_n === 1'b1) begin
        if (op_valid && op_ready === 1'b1) begin
          if (program_ops[next_op][63:62] == 2'd1) beats_left++;
          next_op++;
          accepted_ops++;
        end
        if (ld_valid && ld_ready === 1'b1) begin
          beats_left--;
          accepted_beats++;
        end
        if (st_valid === 1'b1 && st_ready) store_beats++;
        if (cpl_valid === 1'b1) completions++;
      end

      // Check the control outputs once the reset has reached them
      if (checking && $isunknown({op_ready, ld_ready, st_valid, cpl_valid})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("reset x top: cycle %0d: unknown control output: op_ready %b ld_ready %b st_valid %b cpl_valid %b",
                   cycle, op_ready, ld_ready, st_valid, cpl_valid);
        end
      end

      cycle++;
      #0.1;

      // Apply the reset at the start and again in mid-traffic
      if (cycle < RESET_CYCLES || (cycle >= MID_RESET_CYCLE && cycle < MID_RESET_CYCLE + RESET_CYCLES)) begin
        rst_n = 1'b0;
        restart();
        if (cycle == MID_RESET_CYCLE) $display("reset x top: cycle %0d: reset in mid-traffic", cycle);
      end else begin
        rst_n = 1'b1;
      end
      if (cycle == SETTLE_CYCLES) checking = 1'b1;

      // Offer the next operation and load beat
      op_valid = rst_n && next_op < program_length;
      op_data = next_op < program_length ? program_ops[next_op] : $urandom();
      ld_valid = rst_n && beats_left > 0;
      for (int word = 0; word < LANES; word++) begin
        ld_data[32*word +: 32] = {8'h3F, 8'(cycle), 16'($urandom())};
      end
      st_ready = ($urandom_range(0, 3) != 0);
      fab_in = {9{$urandom()}};
    end

    $display("reset x top: %0d ops and %0d load beats accepted, %0d store beats, %0d completions",
             accepted_ops, accepted_beats, store_beats, completions);
    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("reset x top: FAIL control outputs unknown in %0d cycles after reset", unknown_cycles);
    end else if (accepted_beats == 0 || store_beats == 0 || completions == 0) begin
      $error("reset x top: FAIL no traffic completed, so the run shows nothing");
    end else begin
      $display("reset x top: PASS");
    end
    $finish;
  end

endmodule
