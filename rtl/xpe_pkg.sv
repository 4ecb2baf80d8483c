package xpe_pkg;

  // beat and parity store
  localparam int DATA_BITS = 128;
  localparam int TAG_BITS = 24;
  localparam int OFFSET_BITS = 10;
  localparam int STRIPE_BITS = 12;
  localparam int BANKS = 8;
  localparam int ROW_BITS = 8;
  localparam int SLOTS = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int PAGE_BEATS = 1024;

  // scoreboard
  localparam int DIE_BITS = 5;
  localparam int LINE_BITS = 12;
  localparam int GROUP_BITS = 5;
  localparam int GROUPS = 32;

  // slot states
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_OPEN = 3'd1;
  localparam logic [2:0] SLOT_FILL = 3'd2;
  localparam logic [2:0] SLOT_DRAIN = 3'd3;
  localparam logic [2:0] SLOT_SPILL = 3'd4;
  localparam logic [2:0] SLOT_COMPLETE = 3'd5;
  localparam logic [2:0] SLOT_EGRESS = 3'd6;

  // flush jobs
  localparam logic [1:0] JOB_EGRESS = 2'd0;
  localparam logic [1:0] JOB_SPILL = 2'd1;
  localparam logic [1:0] JOB_FILL = 2'd2;

  // scheduler opcodes
  localparam logic [3:0] OP_FOGGY = 4'd1;
  localparam logic [3:0] OP_FINE_PASS = 4'd2;
  localparam logic [3:0] OP_FINE_FAIL = 4'd3;
  localparam logic [3:0] OP_RESOLVE = 4'd4;
  localparam logic [3:0] OP_GROUP_CLOSE = 4'd5;

  // status kinds
  localparam logic [3:0] KIND_CMD_DONE = 4'd1;
  localparam logic [3:0] KIND_STRIPE_ERROR = 4'd2;
  localparam logic [3:0] KIND_PARITY_READY = 4'd3;
  localparam logic [3:0] KIND_PARITY_SENT = 4'd4;
  localparam logic [3:0] KIND_FLUSH_RESTART = 4'd5;
  localparam logic [3:0] KIND_FILL_ERROR = 4'd6;

  // command result codes
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_HELD = 4'd1;
  localparam logic [3:0] CODE_BAD_OPCODE = 4'd8;
  localparam logic [3:0] CODE_NO_ENTRY = 4'd9;
  localparam logic [3:0] CODE_FULL = 4'd10;
  localparam logic [3:0] CODE_BAD_GROUP = 4'd11;
  localparam logic [3:0] CODE_DUPLICATE = 4'd12;
  localparam logic [3:0] CODE_NO_UPPER = 4'd13;

  // stripe error codes
  localparam logic [3:0] CODE_OTHER_PORT = 4'd1;
  localparam logic [3:0] CODE_STRIPE_CLOSED = 4'd2;

endpackage
