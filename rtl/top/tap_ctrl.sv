module tap_ctrl (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  output logic         mbist_request,
  input  logic         mbist_done,
  input  logic [279:0] mbist_result
);

endmodule
