`timescale 1ns/1ps

module scan_slice_tb;

  localparam int CHAINS = 8;

  logic              clk = 1'b0;
  wire               test_mode;
  wire               scan_en;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // 100 MHz shift clock
  always #5 clk = ~clk;

  amo_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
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
