// Operation queue

module mxu_op_queue
  import mxu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic                op_valid,
  input  logic [63:0]         op_data,
  output logic                op_ready,
  input  logic                returned,
  input  logic                pop,
  output logic                head_valid,
  output logic [1:0]          head_opcode,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [4:0]          head_operands,
  output logic [15:0]         head_mask
);

  localparam int ENTRY_BITS = 2 + TAG_BITS + 16 + 5;

  // Count entries and outstanding operations
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [3:0] count_q;
  logic [4:0] outstanding_q;
  logic       ready_q;
  logic       accept;
  logic [3:0] count_kept;
  logic [4:0] outstanding_kept;
  logic       ready_if_accept;
  logic       ready_if_idle;

  assign accept = op_valid & ready_q;
  assign count_kept = count_q - 4'(pop);
  assign outstanding_kept = outstanding_q - 5'(returned);

  // Decide the ready for both states of op_valid
  assign ready_if_accept = (count_kept < 4'(OP_QUEUE_DEPTH - 1)) & (outstanding_kept < 5'(OUTSTANDING_LIMIT - 1));
  assign ready_if_idle = (count_kept < 4'(OP_QUEUE_DEPTH)) & (outstanding_kept < 5'(OUTSTANDING_LIMIT));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      outstanding_q <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(accept);
      read_pointer_q <= read_pointer_q + 3'(pop);
      count_q <= count_kept + 4'(accept);
      outstanding_q <= outstanding_kept + 5'(accept);
      ready_q <= rst_n & run & (accept ? ready_if_accept : ready_if_idle);
    end
  end

  assign op_ready = ready_q;

  // Write the entries straight from the link
  logic [ENTRY_BITS-1:0] incoming;
  logic [OP_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entries;

  assign incoming = {op_data[63:62], op_data[61:54], op_data[31:16], op_data[4:0]};

  // Drop the reserved bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] reserved_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reserved_unused = {op_data[53:32], op_data[15:5]};

  for (genvar i = 0; i < OP_QUEUE_DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    mxu_clock_gate gate (
      .clk        (clk),
      .enable     ((accept & (write_pointer_q == 3'(i))) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entries[i] = entry_q;
  end

  // Read the head
  logic [ENTRY_BITS-1:0] head;

  assign head = entries[read_pointer_q];
  assign head_valid = count_q != 4'd0;
  assign head_opcode = head[ENTRY_BITS-1 -: 2];
  assign head_tag = head[ENTRY_BITS-3 -: TAG_BITS];
  assign head_mask = head[20:5];
  assign head_operands = head[4:0];

  // Check the bounds
  assert property (@(posedge clk) disable iff (!reset_n) !(accept && count_q == 4'(OP_QUEUE_DEPTH) && !pop))
    else $error("operation queue overflow");

  assert property (@(posedge clk) disable iff (!reset_n) !(pop && count_q == 4'd0))
    else $error("operation queue popped while empty");

endmodule
