module axi_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ar_in_valid,
  input  logic [41:0]  ar_in_line,
  input  logic [8:0]   ar_in_id,
  output logic         ar_hold,

  input  logic         wr_in_valid,
  input  logic [41:0]  wr_in_line,
  input  logic [8:0]   wr_in_id,
  input  logic [7:0]   wr_in_strb,
  input  logic [511:0] wr_in_data,
  output logic         wr_hold,

  output logic [7:0]   rd_valid,
  output logic [5:0]   rd_slot,
  output logic [511:0] rd_data,
  input  logic [7:0]   rd_credit,

  output logic [7:0]   bresp_valid,
  output logic [5:0]   bresp_slot,

  output logic         rd_error,
  output logic         wr_error,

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
  input  logic [1:0]   axi_bresp
);

  // valid and ready outputs drop as soon as the reset is asserted, not only at the next edge
  logic ar_valid_q;
  logic aw_valid_q;
  logic w_valid_q;
  logic r_ready_q;
  logic b_ready_q;

  assign axi_arvalid = ar_valid_q & rst_n;
  assign axi_awvalid = aw_valid_q & rst_n;
  assign axi_wvalid = w_valid_q & rst_n;
  assign axi_rready = r_ready_q & rst_n;
  assign axi_bready = b_ready_q & rst_n;

  // read requests
  logic unused_ar_load;

  request_queue #(
    .WIDTH (51)
  ) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (ar_in_valid),
    .in_data    ({ar_in_line, ar_in_id}),
    .hold       (ar_hold),
    .head_valid (ar_valid_q),
    .head_data  ({axi_araddr, axi_arid}),
    .head_load  (unused_ar_load),
    .pop        (axi_arvalid & axi_arready)
  );

  // writes, AW and W offered together and completed apart
  logic       wr_head_valid;
  logic       wr_head_load;
  logic       wr_pop;
  logic       aw_left;
  logic       w_left;
  logic [7:0] wr_word_strb;

  assign aw_left = axi_awvalid & ~axi_awready;
  assign w_left = axi_wvalid & ~axi_wready;
  assign wr_pop = wr_head_valid & ~aw_left & ~w_left;

  request_queue #(
    .WIDTH (571)
  ) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (wr_in_valid),
    .in_data    ({wr_in_line, wr_in_id, wr_in_strb, wr_in_data}),
    .hold       (wr_hold),
    .head_valid (wr_head_valid),
    .head_data  ({axi_awaddr, axi_awid, wr_word_strb, axi_wdata}),
    .head_load  (wr_head_load),
    .pop        (wr_pop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= wr_head_load | aw_left;
      w_valid_q <= wr_head_load | w_left;
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_strobe
    assign axi_wstrb[8*word +: 8] = {8{wr_word_strb[word]}};
  end

  // read data, held at the port until its slice has a buffer credit
  logic       r_take;
  logic       r_valid;
  logic       r_valid_next;
  logic       r_sent;
  logic [7:0] r_slice;
  logic [7:0] r_slice_next;
  logic [7:0][1:0] credit;
  logic [7:0][1:0] credit_next;
  logic [7:0] has_credit;
  logic [7:0] has_credit_next;

  assign r_take = axi_rvalid & axi_rready;
  assign rd_valid = {8{r_valid}} & r_slice & has_credit;
  assign r_sent = |rd_valid;
  assign r_valid_next = r_take | (r_valid & ~r_sent);
  assign r_slice_next = r_take ? 8'(1) << axi_rid[8:6] : r_slice;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      credit_next[slice] = credit[slice] - 2'(rd_valid[slice]) + 2'(rd_credit[slice]);
      has_credit_next[slice] = credit_next[slice] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_slice <= '0;
      credit <= {8{2'd2}};
      has_credit <= '1;
      r_ready_q <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      r_valid <= r_valid_next;
      r_slice <= r_slice_next;
      credit <= credit_next;
      has_credit <= has_credit_next;
      r_ready_q <= ~r_valid_next | (|(r_slice_next & has_credit_next));
      rd_error <= r_take & (axi_rresp != 2'b00);
    end
  end

  logic r_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (r_take),
    .test_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    rd_slot <= axi_rid[5:0];
    rd_data <= axi_rdata;
  end

  // write responses, every slice takes one in any cycle
  logic b_take;

  assign b_take = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      bresp_valid <= '0;
      wr_error <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      bresp_valid <= b_take ? 8'(1) << axi_bid[8:6] : 8'd0;
      wr_error <= b_take & (axi_bresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    bresp_slot <= axi_bid[5:0];
  end

endmodule
