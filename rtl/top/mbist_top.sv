module mbist_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  output logic         done,
  output logic [279:0] result,

  output logic         bist_start,
  input  logic [7:0]   slice_done,
  output logic         bist_shift,
  input  logic         bist_sout
);

endmodule
