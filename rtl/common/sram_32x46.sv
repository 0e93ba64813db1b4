module sram_32x46 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_check,
  output logic        bist_fail
);

endmodule
