`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #0.625 clk = ~clk;
  always #5 reg_clk = ~reg_clk;
  always #10 tck = ~tck;

  // control outputs
  wire msg_ready;
  wire cpl_valid;
  wire axi_arvalid;
  wire axi_rready;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_bready;
  wire reg_ack;
  wire tdo_en;

  // data outputs, qualified by the controls above or by test_mode
  wire [15:0]  cpl_msg_id;
  wire [1:0]   cpl_status;
  wire [4:0]   cpl_errors;
  wire [47:6]  axi_araddr;
  wire [8:0]   axi_arid;
  wire [47:6]  axi_awaddr;
  wire [8:0]   axi_awid;
  wire [511:0] axi_wdata;
  wire [63:0]  axi_wstrb;
  wire [31:0]  reg_rdata;
  wire         tdo;
  wire [63:0]  scan_out;

  // every input at a known idle value
  amo_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .msg_valid   (1'b0),
    .msg_ready   (msg_ready),
    .msg_first   (1'b0),
    .msg_data    (512'd0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b0),
    .cpl_msg_id  (cpl_msg_id),
    .cpl_status  (cpl_status),
    .cpl_errors  (cpl_errors),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (512'd0),
    .axi_rid     (9'd0),
    .axi_rresp   (2'd0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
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
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (64'd0)
  );

  localparam int CONTROLS = 9;
  localparam string NAMES [CONTROLS] = '{"msg_ready", "cpl_valid", "axi_arvalid", "axi_rready", "axi_awvalid",
                                         "axi_wvalid", "axi_bready", "reg_ack", "tdo_en"};
  wire [CONTROLS-1:0] controls = {tdo_en, reg_ack, axi_bready, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid,
                                  cpl_valid, msg_ready};

  int samples [CONTROLS];
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int errors = 0;

  // Resets are held for 100 ns, long enough for five tck edges, and released
  // with tms at 1. Every clk cycle after that is judged, for 250 ns. Before
  // the first edge some control must still be unknown, or the simulation did
  // not start in four states.
  initial begin
    #0.1;
    if (!$isunknown(controls)) begin
      errors++;
      $display("error: every control is known before the first clock edge, so the run did not start unknown");
    end
    #99.9;
    @(negedge tck);
    trst_n = 1'b1;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      for (int output_index = 0; output_index < CONTROLS; output_index++) begin
        samples[output_index]++;
        if ($isunknown(controls[output_index])) begin
          if (unknown[output_index] == 0) first_unknown[output_index] = $realtime;
          unknown[output_index]++;
        end
      end
    end

    for (int output_index = 0; output_index < CONTROLS; output_index++)
      $display("output %s: %0d samples, %0d unknown%s", NAMES[output_index], samples[output_index],
               unknown[output_index],
               unknown[output_index] ? $sformatf(", first at %0.3f ns", first_unknown[output_index]) : "");
    if (unknown.sum() != 0 || errors != 0) $display("FAIL");
    else $display("PASS");
    $finish;
  end

endmodule
