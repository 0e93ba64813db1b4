module amo_top #(
  parameter int ALU_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic         msg_first,
  input  logic [511:0] msg_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_msg_id,
  output logic [1:0]   cpl_status,
  output logic [4:0]   cpl_errors,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:6]  axi_araddr,
  output logic [8:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [8:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:6]  axi_awaddr,
  output logic [8:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [8:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

endmodule
