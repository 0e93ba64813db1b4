module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) stage <= 2'b00;
    else         stage <= {stage[0], 1'b1};
  end

  // test bypass
  // Built from kit cells so that synthesis adds no consensus term: with one,
  // the raw reset would reach the logic while test_mode is 0.
  logic functional;

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (stage[1]),
    .Y  (rst_n)
  );

endmodule
