// Bad input for the four-state reset check: a stand-in amo_top whose
// cpl_valid comes from a flop with no reset, which stays unknown after reset.
// The other outputs are tied low.
module amo_top (clk, rst_n, msg_valid, msg_ready, msg_first, msg_data, cpl_valid, cpl_ready, cpl_msg_id,
  cpl_status, cpl_errors, axi_arvalid, axi_arready, axi_araddr, axi_arid, axi_rvalid, axi_rready, axi_rdata,
  axi_rid, axi_rresp, axi_awvalid, axi_awready, axi_awaddr, axi_awid, axi_wvalid, axi_wready, axi_wdata,
  axi_wstrb, axi_bvalid, axi_bready, axi_bid, axi_bresp, reg_clk, reg_rst_n, reg_req, reg_we, reg_addr,
  reg_wdata, reg_ack, reg_rdata, tck, trst_n, tms, tdi, tdo, tdo_en, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input msg_valid;
  output msg_ready;
  input msg_first;
  input [511:0] msg_data;
  output cpl_valid;
  input cpl_ready;
  output [15:0] cpl_msg_id;
  output [1:0] cpl_status;
  output [4:0] cpl_errors;
  output axi_arvalid;
  input axi_arready;
  output [47:6] axi_araddr;
  output [8:0] axi_arid;
  input axi_rvalid;
  output axi_rready;
  input [511:0] axi_rdata;
  input [8:0] axi_rid;
  input [1:0] axi_rresp;
  output axi_awvalid;
  input axi_awready;
  output [47:6] axi_awaddr;
  output [8:0] axi_awid;
  output axi_wvalid;
  input axi_wready;
  output [511:0] axi_wdata;
  output [63:0] axi_wstrb;
  input axi_bvalid;
  output axi_bready;
  input [8:0] axi_bid;
  input [1:0] axi_bresp;
  input reg_clk;
  input reg_rst_n;
  input reg_req;
  input reg_we;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input tck;
  input trst_n;
  input tms;
  input tdi;
  output tdo;
  output tdo_en;
  input test_mode;
  input scan_en;
  input [63:0] scan_in;
  output [63:0] scan_out;

  wire valid_n;

  DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(valid_n), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(cpl_valid));

  assign msg_ready = 1'b0;
  assign cpl_msg_id = 16'd0;
  assign cpl_status = 2'd0;
  assign cpl_errors = 5'd0;
  assign axi_arvalid = 1'b0;
  assign axi_araddr = 42'd0;
  assign axi_arid = 9'd0;
  assign axi_rready = 1'b0;
  assign axi_awvalid = 1'b0;
  assign axi_awaddr = 42'd0;
  assign axi_awid = 9'd0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = 512'd0;
  assign axi_wstrb = 64'd0;
  assign axi_bready = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;
  assign tdo = 1'b0;
  assign tdo_en = 1'b0;
  assign scan_out = 64'd0;
endmodule
