module slice_mbist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       done,
  input  logic       shift,
  input  logic       sin,
  output logic       sout,

  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [5:0] bist_addr,
  output logic       bist_bg,
  output logic       bist_check,
  input  logic [4:0] bist_fail
);

endmodule
