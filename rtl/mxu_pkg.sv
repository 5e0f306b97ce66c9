// Matrix unit constants

package mxu_pkg;

  localparam int TAG_BITS = 8;

  // Operation codes
  localparam logic [1:0] OPCODE_MMA = 2'd0;
  localparam logic [1:0] OPCODE_LOAD = 2'd1;
  localparam logic [1:0] OPCODE_STORE = 2'd2;
  localparam logic [1:0] OPCODE_CONFIG = 2'd3;

  // Queue sizes
  localparam int OP_QUEUE_DEPTH = 8;
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int LOAD_UNIT_DEPTH = 8;
  localparam int LOAD_SLOTS = LOAD_UNIT_DEPTH + 1;
  localparam int STORE_QUEUE_DEPTH = 5;
  localparam int COMPLETION_DEPTH = 16;

  // Beats held by the store queue and output register
  localparam int STORE_CAPACITY = STORE_QUEUE_DEPTH + 1;

  // Lockstep stages from the read-out issue register
  localparam int STAGES = 14;
  localparam int CHECK_STAGE = 3;
  localparam int OPERAND_STAGE = 7;

  // Load positions a step may issue ahead of
  localparam int SPECULATION_REACH = 3;

endpackage
