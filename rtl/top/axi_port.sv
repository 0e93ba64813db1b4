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

  // read data, up to six beats, each cycle the oldest whose slice has a credit
  localparam int ENTRIES = 6;

  logic                          r_take;
  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0]            entry_eligible;
  logic [2:0]                    entry_slice [ENTRIES];
  logic [517:0]                  entry_beat [ENTRIES];
  logic [ENTRIES-1:0]            free;
  logic [ENTRIES-1:0]            write;
  logic [ENTRIES-1:0]            pick;
  logic [ENTRIES-1:0]            valid_next;
  logic [ENTRIES-1:0]            eligible_next;
  logic [517:0]                  picked_beat;
  logic [7:0]                    sent;
  logic [7:0][1:0]               credit;
  logic [7:0][1:0]               credit_next;
  logic [7:0]                    has_credit_next;

  assign r_take = axi_rvalid & axi_rready;
  assign free = ~entry_valid;

  // lowest free entry takes the beat
  assign write = {ENTRIES{r_take}} & free & (~free + ENTRIES'(1));

  // age order, older[i][j] when entry i arrived before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0] arrived_first;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (write[j]) begin
          arrived_first[i][j] <= 1'b1;
        end else if (write[i]) begin
          arrived_first[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = arrived_first[i][j];
        end else if (i > j) begin
          older[i][j] = ~arrived_first[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // pick
  always_comb begin
    picked_beat = '0;
    sent = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked |= entry_eligible[j] & older[j][i];
      end
      pick[i] = entry_eligible[i] & ~blocked;
      picked_beat |= {518{pick[i]}} & entry_beat[i];
      sent |= {8{pick[i]}} & (8'(1) << entry_slice[i]);
    end
  end

  // credits and next state
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      credit_next[slice] = credit[slice] - 2'(sent[slice]) + 2'(rd_credit[slice]);
    end
  end

  // A count never exceeds two, so a slice keeps a credit unless it spends its
  // last one. The test is written out to keep the adders off the path from the
  // pick back to the eligible flags.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      has_credit_next[slice] = rd_credit[slice] | credit[slice][1] | (credit[slice][0] & ~sent[slice]);
    end
    valid_next = (entry_valid & ~pick) | write;
    for (int i = 0; i < ENTRIES; i++) begin
      eligible_next[i] = (write[i] & has_credit_next[axi_rid[8:6]])
                       | (entry_valid[i] & ~pick[i] & has_credit_next[entry_slice[i]]);
    end
  end

  // the beat taken in this cycle is not counted, so two entries must be free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_eligible <= '0;
      credit <= {8{2'd2}};
      rd_valid <= '0;
      r_ready_q <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_eligible <= eligible_next;
      credit <= credit_next;
      rd_valid <= sent;
      r_ready_q <= $countones(free | pick) >= 2;
      rd_error <= r_take & (axi_rresp != 2'b00);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [2:0]   slice;
    logic [517:0] beat;

    clock_gate u_gate (
      .clk     (clk),
      .en      (write[entry]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slice <= axi_rid[8:6];
      beat <= {axi_rid[5:0], axi_rdata};
    end

    assign entry_slice[entry] = slice;
    assign entry_beat[entry] = beat;
  end

  logic r_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (|pick),
    .test_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    {rd_slot, rd_data} <= picked_beat;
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
