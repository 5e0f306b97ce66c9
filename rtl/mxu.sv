// Matrix unit top

module mxu
  import mxu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    op_valid,
  input  logic [63:0]             op_data,
  output logic                    op_ready,
  input  logic                    ld_valid,
  input  logic [32*LANES-1:0]     ld_data,
  output logic                    ld_ready,
  output logic                    st_valid,
  output logic [32*LANES-1:0]     st_data,
  input  logic                    st_ready,
  output logic                    cpl_valid,
  output logic [TAG_BITS-1:0]     cpl_tag,
  input  logic [287:0]            fab_in,
  output logic [287:0]            fab_out,
  input  logic                    scan_en,
  input  logic [4+2*LANES-1:0]    scan_in,
  output logic [4+2*LANES-1:0]    scan_out
);

  localparam int COLUMNS = LANES / 4;
  localparam int GROUPS = 2 * COLUMNS;

  // Register and release the reset
  logic reset_n;
  logic run;

  mxu_reset_pipe u_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .reset_n(reset_n),
    .run    (run)
  );

  // Pass the fabric bus
  mxu_fabric_stage u_fabric (
    .clk    (clk),
    .fab_in (fab_in),
    .fab_out(fab_out)
  );

  // Queue the operations
  logic                head_valid;
  logic [1:0]          head_opcode;
  logic [TAG_BITS-1:0] head_tag;
  logic [4:0]          head_operands;
  logic [15:0]         head_mask;
  logic                head_pop;

  mxu_op_queue u_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_ready     (op_ready),
    .returned     (cpl_valid),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_opcode  (head_opcode),
    .head_tag     (head_tag),
    .head_operands(head_operands),
    .head_mask    (head_mask)
  );

  // Hold the configuration
  logic             config_apply;
  logic [1:0]       k_quads_m1;
  logic [2:0]       c_pairs_m1;
  logic [LANES-1:0] lane_enable;

  mxu_config #(
    .LANES(LANES)
  ) u_config (
    .clk        (clk),
    .reset_n    (reset_n),
    .apply      (config_apply),
    .operands   (head_operands),
    .mask       (head_mask),
    .k_quads_m1 (k_quads_m1),
    .c_pairs_m1 (c_pairs_m1),
    .lane_enable(lane_enable)
  );

  // Issue steps and stores
  logic                                  load_offer;
  logic                                  load_take;
  logic                                  slot_fill;
  logic                                  slot_fill_index;
  logic [LOAD_SLOTS-1:0]                 load_valid;
  logic [LOAD_SLOTS-1:0][4:0]            load_address;
  logic [LOAD_SLOTS-1:0][1:0]            load_older;
  logic [LOAD_SLOTS-1:0]                 load_far;
  logic [1:0][4:0]                       oldest_address;
  logic [1:0][1:0]                       oldest_older;
  logic [1:0]                            load_clear;
  logic [1:0]                            load_pointer_read;
  logic                                  pointer_read_issued;
  logic                                  store_pop;
  logic                                  stall;
  logic                                  read_out_valid;
  logic [4:0]                            read_out_address;
  logic                                  step_valid;
  logic [3:0]                            step_a_pair;
  logic [3:0]                            step_c_pair;
  logic                                  broadcast_valid;
  logic                                  quad_capture;
  logic [1:0]                            quad;
  logic                                  stage_capture;
  logic                                  store_capture;
  logic                                  store_write;
  logic [TAG_BITS-1:0]                   store_tag;
  logic                                  product_done;
  logic [TAG_BITS-1:0]                   product_tag;
  logic                                  write_back_valid;
  logic [3:0]                            write_back_pair;

  mxu_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_opcode        (head_opcode),
    .head_tag           (head_tag),
    .head_operands      (head_operands),
    .head_pop           (head_pop),
    .k_quads_m1         (k_quads_m1),
    .c_pairs_m1         (c_pairs_m1),
    .config_apply       (config_apply),
    .load_offer         (load_offer),
    .load_take          (load_take),
    .slot_fill          (slot_fill),
    .slot_fill_index    (slot_fill_index),
    .load_valid         (load_valid),
    .load_address       (load_address),
    .load_older         (load_older),
    .load_far           (load_far),
    .oldest_address     (oldest_address),
    .oldest_older       (oldest_older),
    .load_clear         (load_clear),
    .load_pointer_read  (load_pointer_read),
    .pointer_read_issued(pointer_read_issued),
    .store_pop          (store_pop),
    .stall              (stall),
    .read_out_valid     (read_out_valid),
    .read_out_address   (read_out_address),
    .step_valid         (step_valid),
    .step_a_pair        (step_a_pair),
    .step_c_pair        (step_c_pair),
    .broadcast_valid    (broadcast_valid),
    .quad_capture       (quad_capture),
    .quad               (quad),
    .stage_capture      (stage_capture),
    .store_capture      (store_capture),
    .store_write        (store_write),
    .store_tag          (store_tag),
    .product_done       (product_done),
    .product_tag        (product_tag),
    .write_back_valid   (write_back_valid),
    .write_back_pair    (write_back_pair)
  );

  // Take load operations and beats
  logic                load_write_valid;
  logic [4:0]          load_write_address;
  logic [32*LANES-1:0] load_write_data;
  logic                load_done;
  logic [TAG_BITS-1:0] load_done_tag;
  logic [4:0]          load_done_address;

  mxu_load_unit #(
    .LANES(LANES)
  ) u_load_unit (
    .clk                (clk),
    .reset_n            (reset_n),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .run                (run),
    .offer              (load_offer),
    .offer_address      (head_operands),
    .offer_tag          (head_tag),
    .take               (load_take),
    .slot_fill          (slot_fill),
    .slot_fill_index    (slot_fill_index),
    .entry_clear        (load_clear),
    .entry_pointer_read (load_pointer_read),
    .pointer_read_issued(pointer_read_issued),
    .ld_valid           (ld_valid),
    .ld_data            (ld_data),
    .ld_ready           (ld_ready),
    .entry_valid        (load_valid),
    .entry_address      (load_address),
    .entry_older        (load_older),
    .entry_far          (load_far),
    .oldest_address     (oldest_address),
    .oldest_older       (oldest_older),
    .write_valid        (load_write_valid),
    .write_address      (load_write_address),
    .write_data         (load_write_data),
    .done_valid         (load_done),
    .done_tag           (load_done_tag),
    .done_address       (load_done_address)
  );

  // Collect the lane read-outs
  logic [32*LANES-1:0] read_out_data;

  // Gather the B block
  logic [127:0] staging;

  mxu_gather #(
    .LANES(LANES)
  ) u_gather (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .quad_capture (quad_capture),
    .quad         (quad),
    .stage_capture(stage_capture),
    .read_out_data(read_out_data),
    .staging      (staging)
  );

  // Queue the store beats
  logic                store_done;
  logic [TAG_BITS-1:0] store_done_tag;

  mxu_store_queue #(
    .LANES(LANES)
  ) u_store_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .capture      (store_capture),
    .write        (store_write),
    .write_tag    (store_tag),
    .read_out_data(read_out_data),
    .st_ready     (st_ready),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .pop          (store_pop),
    .done_valid   (store_done),
    .done_tag     (store_done_tag)
  );

  // Return the tags
  logic [3:0]                  push_valid;
  logic [3:0][TAG_BITS-1:0]    push_tag;

  assign push_valid = {config_apply, product_done, store_done, load_done};
  assign push_tag = {head_tag, product_tag, store_done_tag, load_done_tag};

  mxu_completion u_completion (
    .clk       (clk),
    .reset_n   (reset_n),
    .rst_n     (rst_n),
    .push_valid(push_valid),
    .push_tag  (push_tag),
    .cpl_valid (cpl_valid),
    .cpl_tag   (cpl_tag)
  );

  // Place the spine groups and tiles
  // Tile i sits in row i / COLUMNS and column i % COLUMNS. Spine A serves
  // rows 0 and 1 and spine B rows 2 and 3, with one register group a column.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_spine
    localparam int COLUMN = g % COLUMNS;
    localparam int LOWER = (2 * (g / COLUMNS)) * COLUMNS + COLUMN;
    localparam int UPPER = LOWER + COLUMNS;

    logic              tile_reset_n;
    logic              tile_stall;
    logic              tile_read_out_valid;
    logic [4:0]        tile_read_out_address;
    logic              tile_step_valid;
    logic [3:0]        tile_a_pair;
    logic [3:0]        tile_c_pair;
    logic [127:0]      tile_broadcast;
    logic              tile_load_valid;
    logic [4:0]        tile_load_address;
    logic [1:0][31:0]  tile_load_data;
    logic [1:0]        tile_lane_enable;

    mxu_spine u_spine (
      .clk                  (clk),
      .reset_n              (reset_n),
      .scan_en              (scan_en),
      .stall                (stall),
      .read_out_valid       (read_out_valid),
      .read_out_address     (read_out_address),
      .step_valid           (step_valid),
      .a_pair               (step_a_pair),
      .c_pair               (step_c_pair),
      .broadcast_valid      (broadcast_valid),
      .broadcast_data       (staging),
      .load_valid           (load_write_valid),
      .load_address         (load_write_address),
      .load_data            ({load_write_data[32*UPPER +: 32], load_write_data[32*LOWER +: 32]}),
      .lane_enable          ({lane_enable[UPPER], lane_enable[LOWER]}),
      .tile_reset_n         (tile_reset_n),
      .tile_stall           (tile_stall),
      .tile_read_out_valid  (tile_read_out_valid),
      .tile_read_out_address(tile_read_out_address),
      .tile_step_valid      (tile_step_valid),
      .tile_a_pair          (tile_a_pair),
      .tile_c_pair          (tile_c_pair),
      .tile_broadcast       (tile_broadcast),
      .tile_load_valid      (tile_load_valid),
      .tile_load_address    (tile_load_address),
      .tile_load_data       (tile_load_data),
      .tile_lane_enable     (tile_lane_enable)
    );

    for (genvar h = 0; h < 2; h++) begin : gen_tile
      localparam int LANE = (h == 0) ? LOWER : UPPER;

      mxu_tile u_tile (
        .clk           (clk),
        .rst_n         (tile_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4 + 2*LANE +: 2]),
        .scan_out      (scan_out[4 + 2*LANE +: 2]),
        .ctl_step_valid(tile_step_valid),
        .ctl_a_pair    (tile_a_pair),
        .ctl_c_pair    (tile_c_pair),
        .ctl_rdo_valid (tile_read_out_valid),
        .ctl_rdo_addr  (tile_read_out_address),
        .ctl_stall     (tile_stall),
        .ctl_lane_en   (tile_lane_enable[h]),
        .bcst_data     (tile_broadcast),
        .ldw_valid     (tile_load_valid),
        .ldw_addr      (tile_load_address),
        .ldw_data      (tile_load_data[h]),
        .rdo_data      (read_out_data[32*LANE +: 32])
      );
    end
  end

  // Leave the top chains to the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'b0000;

  // Check the register write ports
  /* verilator lint_off UNUSEDSIGNAL */
  logic load_done_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load_done_odd = load_done_address[0];

  assert property (@(posedge clk) disable iff (!reset_n) !(load_done && write_back_valid && load_done_address[4:1] == write_back_pair))
    else $error("C write-back and load write to one register in one cycle");

endmodule
