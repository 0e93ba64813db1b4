`timescale 1ns/1ps

module tb_bist_top;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  always #0.625 clk = ~clk;
  always #5 reg_clk = ~reg_clk;
  always #10 tck = ~tck;

  // outputs left open
  logic         msg_ready;
  logic         cpl_valid;
  logic [15:0]  cpl_msg_id;
  logic [1:0]   cpl_status;
  logic [4:0]   cpl_errors;
  logic         axi_arvalid;
  logic [47:6]  axi_araddr;
  logic [8:0]   axi_arid;
  logic         axi_rready;
  logic         axi_awvalid;
  logic [47:6]  axi_awaddr;
  logic [8:0]   axi_awid;
  logic         axi_wvalid;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [63:0]  scan_out;

  amo_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .msg_valid   (1'b0),
    .msg_ready   (msg_ready),
    .msg_first   (1'b0),
    .msg_data    (512'd0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b1),
    .cpl_msg_id  (cpl_msg_id),
    .cpl_status  (cpl_status),
    .cpl_errors  (cpl_errors),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (512'd0),
    .axi_rid     (9'd0),
    .axi_rresp   (2'd0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bid     (9'd0),
    .axi_bresp   (2'd0),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (64'd0),
    .scan_out    (scan_out)
  );

  `include "bist_sequence.svh"

  // fault hooks, five macros a slice
  `define SLICE_HOOKS(SLICE, PATH) \
    `BIST_FAULT_HOOK(PATH.u_bank0.u_macro, SLICE, 0, 6, 8) \
    `BIST_FAULT_HOOK(PATH.u_bank1.u_macro, SLICE, 1, 6, 8) \
    `BIST_FAULT_HOOK(PATH.u_pending_ram.u_macro, SLICE, 2, 6, 6) \
    `BIST_FAULT_HOOK(PATH.u_key_low.u_macro, SLICE, 3, 5, 6) \
    `BIST_FAULT_HOOK(PATH.u_key_high.u_macro, SLICE, 4, 5, 6)

  `SLICE_HOOKS(0, dut.u_slice_0)
  `SLICE_HOOKS(1, dut.u_slice_1)
  `SLICE_HOOKS(2, dut.u_slice_2)
  `SLICE_HOOKS(3, dut.u_slice_3)
  `SLICE_HOOKS(4, dut.u_slice_4)
  `SLICE_HOOKS(5, dut.u_slice_5)
  `SLICE_HOOKS(6, dut.u_slice_6)
  `SLICE_HOOKS(7, dut.u_slice_7)

  // The request toggle has no reset. Force it to 0 for a moment so that it
  // leaves X in four-state simulation, and release it to keep that value.
  initial begin
    force dut.u_tap.mbist_request = 1'b0;
    #1 release dut.u_tap.mbist_request;
  end

  initial begin
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    rst_n = 1'b1;

    tap_checks();
    bist_checks();

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
