`timescale 1ns/1ps

module tb_bist_unit;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  always #0.625 clk = ~clk;
  always #10 tck = ~tck;

  bist_harness dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en)
  );

  `include "bist_sequence.svh"

  // fault hooks
  for (genvar s = 0; s < 8; s++) begin : g_hook
    `BIST_FAULT_HOOK(dut.g_slice[s].u_slice.g_bank[0].u_ram.u_macro, s, 0, 6, 8)
    `BIST_FAULT_HOOK(dut.g_slice[s].u_slice.g_bank[1].u_ram.u_macro, s, 1, 6, 8)
    `BIST_FAULT_HOOK(dut.g_slice[s].u_slice.u_pending.u_macro, s, 2, 6, 6)
    `BIST_FAULT_HOOK(dut.g_slice[s].u_slice.g_key[0].u_ram.u_macro, s, 3, 5, 6)
    `BIST_FAULT_HOOK(dut.g_slice[s].u_slice.g_key[1].u_ram.u_macro, s, 4, 5, 6)
  end

  // The request toggle has no reset. Force it to 0 for a moment so that it
  // leaves X in four-state simulation, and release it to keep that value.
  initial begin
    force dut.u_tap.mbist_request = 1'b0;
    #1 release dut.u_tap.mbist_request;
  end

  initial begin
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(negedge tck);
    rst_n = 1'b1;

    tap_checks();
    bist_checks();

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
