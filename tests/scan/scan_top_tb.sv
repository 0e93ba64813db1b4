`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 64;

  logic              clk = 1'b0;
  wire               test_mode;
  wire               scan_en;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // The tester drives clk and reg_clk in phase at 100 MHz. The TAP stays in
  // reset, since its registers are not on the chains.
  always #5 clk = ~clk;

  amo_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_driver #(.CHAINS(CHAINS)) driver (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
