package amo_pkg;

  // sizes
  localparam int LINE_BITS = 42;
  localparam int SLOT_BITS = 6;
  localparam int SLICE_BITS = 3;
  localparam int ID_BITS = SLICE_BITS + SLOT_BITS;
  localparam int TAG_BITS = 6;
  localparam int KEY_BITS = 13;
  localparam int KEY_INDEX_BITS = 5;
  localparam int KEY_TAG_BITS = 8;
  localparam int COUNT_BITS = 5;
  localparam int LANES = 4;

  // operation codes
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MIN = 3'd1;
  localparam logic [2:0] OP_MAX = 3'd2;
  localparam logic [2:0] OP_AND = 3'd3;
  localparam logic [2:0] OP_OR = 3'd4;
  localparam logic [2:0] OP_XOR = 3'd5;
  localparam logic [2:0] OP_SWAP = 3'd6;

endpackage
