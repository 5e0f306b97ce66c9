// Four-state reset bench of the lane tile

`timescale 1ns / 1ps

module reset_x_tile_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int ROUNDS = 2;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         ctl_step_valid;
  logic [3:0]   ctl_a_pair;
  logic [3:0]   ctl_c_pair;
  logic         ctl_rdo_valid;
  logic [4:0]   ctl_rdo_addr;
  logic         ctl_stall;
  logic         ctl_lane_en;
  logic [127:0] bcst_data;
  logic         ldw_valid;
  logic [4:0]   ldw_addr;
  logic [31:0]  ldw_data;
  logic [31:0]  rdo_data;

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

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Control state of the tile, read by name in the RTL
  logic [255:0] control;

`ifdef GATE_LEVEL
  localparam string LABEL = "reset x tile gates";

  assign control = '0;
`else
  localparam string LABEL = "reset x tile";

  assign control = {dut.u_ctrl.regfile_reset_n, dut.u_ctrl.a_select_low, dut.u_ctrl.a_select_high,
                    dut.u_ctrl.c_select_low, dut.u_ctrl.c_select_high, dut.u_ctrl.read_out_select,
                    dut.u_ctrl.read_out_enable, dut.u_ctrl.broadcast_enable, dut.u_ctrl.d1_enable,
                    dut.u_ctrl.d2_enable, dut.u_ctrl.d3_enable, dut.u_ctrl.d4_enable, dut.u_ctrl.d5_enable,
                    dut.u_ctrl.wb_enable, dut.u_ctrl.c_pair_write, dut.u_regfile.load_valid_q};
`endif

  // Check every cycle once the reset has reached the control flops
  // The checks sample in the middle of the cycle, where gate models and RTL agree.
  int  cycle;
  int  unknown_cycles;
  int  unknown_reads;
  int  wrong_reads;
  int  checked_reads;
  bit  checking;
  int  read_due [$];
  int  read_register [$];

  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) $display("%s: cycle %0d: unknown tile control %h", LABEL, cycle, control);
    end
    while (read_due.size() > 0 && read_due[0] == cycle) begin
      int r;
      void'(read_due.pop_front());
      r = read_register.pop_front();
      checked_reads++;
      if ($isunknown(rdo_data)) begin
        unknown_reads++;
        if (unknown_reads <= 10) $display("%s: cycle %0d: unknown read-out %h", LABEL, cycle, rdo_data);
      end else if (r < 16 && rdo_data !== loaded(r)) begin
        wrong_reads++;
        if (wrong_reads <= 10) $display("%s: cycle %0d: register %0d reads %h, loaded %h", LABEL, cycle, r, rdo_data, loaded(r));
      end
    end
  end

  // Value loaded into register r; registers 0 to 15 are never written by a product
  function automatic logic [31:0] loaded(int r);
    return {16'h3F80 | 16'(r), 16'h4000 | 16'(r)};
  endfunction

  // Drive one cycle of the pins
  task automatic idle();
    ctl_step_valid = 1'b0;
    ctl_rdo_valid = 1'b0;
    ldw_valid = 1'b0;
    ctl_a_pair = 4'($urandom());
    ctl_c_pair = 4'($urandom());
    ctl_rdo_addr = 5'($urandom());
    ldw_addr = 5'($urandom());
    ldw_data = $urandom();
  endtask

  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    #0.1;
    if (cycle == SETTLE_CYCLES) checking = 1'b1;
    bcst_data = {4{16'h3F80 | 16'($urandom_range(0, 127)), 16'h4000 | 16'($urandom_range(0, 127))}};
    idle();
  endtask

  task automatic reset(int cycles);
    $display("%s: cycle %0d: reset for %0d cycles", LABEL, cycle, cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();
  endtask

  // Load every register with BF16 pairs of known value
  task automatic load_all();
    for (int r = 0; r < 32; r++) begin
      next_cycle();
      ldw_valid = 1'b1;
      ldw_addr = 5'(r);
      ldw_data = loaded(r);
    end
    repeat (3) next_cycle();
  endtask

  // Step A pairs 0 to 3 against C pairs 8 to 15, with one freeze in the middle
  task automatic steps(int count, int stop_at);
    for (int s = 0; s < count; s++) begin
      if (s == stop_at) return;
      next_cycle();
      ctl_step_valid = 1'b1;
      ctl_a_pair = 4'((s / 8) % 4);
      ctl_c_pair = 4'(8 + s % 8);
      if (s == 20) begin
        ctl_stall = 1'b1;
        next_cycle();
        next_cycle();
        ctl_stall = 1'b0;
        repeat (3) next_cycle();
      end
    end
    repeat (12) next_cycle();
  endtask

  // Read out every register; the value must be known three cycles later
  task automatic read_all();
    for (int r = 0; r < 32; r++) begin
      next_cycle();
      ctl_rdo_valid = 1'b1;
      ctl_rdo_addr = 5'(r);
      read_due.push_back(cycle + 3);
      read_register.push_back(r);
    end
    repeat (6) next_cycle();
  endtask

  initial begin
    cycle = 0;
    unknown_cycles = 0;
    unknown_reads = 0;
    wrong_reads = 0;
    checked_reads = 0;
    checking = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ctl_stall = 1'b0;
    ctl_lane_en = 1'b1;
    bcst_data = '0;
    idle();
    $display("%s: starting from an unknown state", LABEL);

    reset(RESET_CYCLES);
    for (int round = 0; round < ROUNDS; round++) begin
      load_all();
      steps(32, -1);
      read_all();
    end

    // Reset in mid-traffic, then repeat the traffic
    steps(32, 11);
    reset(RESET_CYCLES);
    load_all();
    steps(32, -1);
    read_all();

    $display("%s: %0d cycles, %0d read-outs checked", LABEL, cycle, checked_reads);
    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles + unknown_reads);
    if (unknown_cycles != 0 || unknown_reads != 0 || wrong_reads != 0) begin
      $error("%s: FAIL unknown control in %0d cycles, unknown read-out in %0d reads, %0d wrong read-outs", LABEL,
             unknown_cycles, unknown_reads, wrong_reads);
    end else if (checked_reads != 32 * (ROUNDS + 1)) begin
      $error("%s: FAIL only %0d read-outs checked", LABEL, checked_reads);
    end else begin
      $display("%s: PASS", LABEL);
    end
    $finish;
  end

endmodule
