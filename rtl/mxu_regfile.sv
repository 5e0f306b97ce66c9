// Lane register-file slice

module mxu_regfile (
  input  logic        clk,
  input  logic [1:0]  reset_n,
  input  logic        test_enable,
  input  logic [1:0][15:0] a_select_low,
  input  logic [1:0][15:0] a_select_high,
  input  logic [1:0][15:0] c_select_low,
  input  logic [1:0][15:0] c_select_high,
  input  logic [1:0][31:0] read_out_select,
  input  logic        read_out_enable,
  input  logic [15:0] c_pair_write,
  input  logic [31:0] c_even_data,
  input  logic [31:0] c_odd_data,
  input  logic        ldw_valid,
  input  logic [4:0]  ldw_addr,
  input  logic [31:0] ldw_data,
  output logic [63:0] a_data,
  output logic [63:0] c_data,
  output logic [31:0] read_out_data
);

  // Load input registers
  logic        load_valid_q;
  logic [4:0]  load_address_q;
  logic [31:0] load_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= ldw_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_address_q <= ldw_addr;
    load_data_q <= ldw_data;
  end

  // Decode the writes
  logic [31:0] c_write;
  logic [31:0] load_write;

  for (genvar r = 0; r < 32; r++) begin : gen_write
    assign c_write[r] = c_pair_write[r/2];
    assign load_write[r] = load_valid_q & (load_address_q == 5'(r));
  end

  // Registers, each behind its own clock gate
  logic [31:0][31:0] registers;

  for (genvar r = 0; r < 32; r++) begin : gen_register
    logic        register_clk;
    logic [31:0] value_q;

    mxu_clock_gate gate (
      .clk        (clk),
      .enable     (c_write[r] | load_write[r] | ~reset_n[r/16]),
      .test_enable(test_enable),
      .gated_clk  (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (load_write[r]) begin
        value_q <= load_data_q;
      end else begin
        value_q <= (r % 2 == 0) ? c_even_data : c_odd_data;
      end
    end

    assign registers[r] = value_q;
  end

  // Read the A and C pairs, each 16-bit quarter under its own select copy
  always_comb begin
    a_data = '0;
    c_data = '0;
    for (int n = 0; n < 16; n++) begin
      for (int copy = 0; copy < 2; copy++) begin
        a_data[16*copy +: 16] = a_data[16*copy +: 16] | ({16{a_select_low[copy][n]}} & registers[2*n][16*copy +: 16]);
        a_data[32+16*copy +: 16] = a_data[32+16*copy +: 16] | ({16{a_select_high[copy][n]}} & registers[2*n+1][16*copy +: 16]);
        c_data[16*copy +: 16] = c_data[16*copy +: 16] | ({16{c_select_low[copy][n]}} & registers[2*n][16*copy +: 16]);
        c_data[32+16*copy +: 16] = c_data[32+16*copy +: 16] | ({16{c_select_high[copy][n]}} & registers[2*n+1][16*copy +: 16]);
      end
    end
  end

  // Read out into the output register
  logic        read_out_clk;
  logic [31:0] read_out;
  logic [31:0] read_out_q;

  always_comb begin
    read_out = '0;
    for (int r = 0; r < 32; r++) begin
      for (int copy = 0; copy < 2; copy++) begin
        read_out[16*copy +: 16] = read_out[16*copy +: 16] | ({16{read_out_select[copy][r]}} & registers[r][16*copy +: 16]);
      end
    end
  end

  mxu_clock_gate gate_read_out (
    .clk        (clk),
    .enable     (read_out_enable),
    .test_enable(test_enable),
    .gated_clk  (read_out_clk)
  );

  always_ff @(posedge read_out_clk) begin
    read_out_q <= read_out;
  end

  assign read_out_data = read_out_q;

  // Check the write ports
  // The sequencer never issues a C write and a load to one register in the same cycle.
  // The check starts after the first reset, because a run from a random or
  // unknown start drives both ports with power-up data until the reset
  // arrives. The flag drives no logic and is left out of synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n[0] !== 1'b1) (c_write & load_write) == 32'h0)
    else $error("C write and load write to one register in the same cycle");

endmodule
