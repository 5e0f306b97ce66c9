// Spine register group of one tile column

module mxu_spine (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              stall,
  input  logic              read_out_valid,
  input  logic [4:0]        read_out_address,
  input  logic              step_valid,
  input  logic [3:0]        a_pair,
  input  logic [3:0]        c_pair,
  input  logic              broadcast_valid,
  input  logic [127:0]      broadcast_data,
  input  logic              load_valid,
  input  logic [4:0]        load_address,
  input  logic [1:0][31:0]  load_data,
  input  logic [1:0]        lane_enable,
  output logic              tile_reset_n,
  output logic              tile_stall,
  output logic              tile_read_out_valid,
  output logic [4:0]        tile_read_out_address,
  output logic              tile_step_valid,
  output logic [3:0]        tile_a_pair,
  output logic [3:0]        tile_c_pair,
  output logic [127:0]      tile_broadcast,
  output logic              tile_load_valid,
  output logic [4:0]        tile_load_address,
  output logic [1:0][31:0]  tile_load_data,
  output logic [1:0]        tile_lane_enable
);

  // Register the reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  assign tile_reset_n = reset_n_q;

  // Delay the stall
  // The first copy drives the tile pins. The third freezes this column's
  // lockstep registers in the same cycle as the tiles' leaf copies.
  logic stall_q;
  logic stall_delay_q;
  logic freeze_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stall_q <= 1'b0;
      stall_delay_q <= 1'b0;
      freeze_q <= 1'b0;
    end else begin
      stall_q <= stall;
      stall_delay_q <= stall_q;
      freeze_q <= stall_delay_q;
    end
  end

  assign tile_stall = stall_q;

  // Hold the control valid bits
  logic read_out_valid_q;
  logic step_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_out_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
    end else if (!freeze_q) begin
      read_out_valid_q <= read_out_valid;
      step_valid_q <= step_valid;
    end
  end

  assign tile_read_out_valid = read_out_valid_q;
  assign tile_step_valid = step_valid_q;

  // Register the control selects
  logic read_out_clk;
  logic step_clk;
  logic [4:0] read_out_address_q;
  logic [3:0] a_pair_q;
  logic [3:0] c_pair_q;

  mxu_clock_gate gate_read_out (
    .clk        (clk),
    .enable     ((read_out_valid & ~freeze_q) | ~reset_n_q),
    .test_enable(scan_en),
    .gated_clk  (read_out_clk)
  );

  mxu_clock_gate gate_step (
    .clk        (clk),
    .enable     ((step_valid & ~freeze_q) | ~reset_n_q),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge read_out_clk) begin
    read_out_address_q <= read_out_address;
  end

  always_ff @(posedge step_clk) begin
    a_pair_q <= a_pair;
    c_pair_q <= c_pair;
  end

  assign tile_read_out_address = read_out_address_q;
  assign tile_a_pair = a_pair_q;
  assign tile_c_pair = c_pair_q;

  // Register the B block
  logic          broadcast_clk;
  logic [127:0]  broadcast_q;

  mxu_clock_gate gate_broadcast (
    .clk        (clk),
    .enable     ((broadcast_valid & ~freeze_q) | ~reset_n_q),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_q <= broadcast_data;
  end

  assign tile_broadcast = broadcast_q;

  // Register the load writes
  logic             load_clk;
  logic             load_valid_q;
  logic [4:0]       load_address_q;
  logic [1:0][31:0] load_data_q;

  mxu_clock_gate gate_load (
    .clk        (clk),
    .enable     (load_valid | ~reset_n_q),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge load_clk) begin
    load_address_q <= load_address;
    load_data_q <= load_data;
  end

  assign tile_load_valid = load_valid_q;
  assign tile_load_address = load_address_q;
  assign tile_load_data = load_data_q;

  // Register the lane enables
  logic [1:0] lane_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lane_enable_q <= 2'b11;
    end else begin
      lane_enable_q <= lane_enable;
    end
  end

  assign tile_lane_enable = lane_enable_q;

endmodule
