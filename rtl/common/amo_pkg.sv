package amo_pkg;

  // operation codes
  // swap is the ALU's default arm, so only the testbenches name its code
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MIN = 3'd1;
  localparam logic [2:0] OP_MAX = 3'd2;
  localparam logic [2:0] OP_AND = 3'd3;
  localparam logic [2:0] OP_OR = 3'd4;
  localparam logic [2:0] OP_XOR = 3'd5;
  localparam logic [2:0] OP_SWAP = 3'd6;
  /* verilator lint_on UNUSEDPARAM */

endpackage
