`define BANK_WRITE(n) ((dut.u_slice_``n``.u_staging.bank0_ce & dut.u_slice_``n``.u_staging.bank0_we) | \
                       (dut.u_slice_``n``.u_staging.bank1_ce & dut.u_slice_``n``.u_staging.bank1_we))
`define CARRIED(n) (dut.u_slice_``n``.u_staging.merge_stage_valid & \
                    (dut.u_slice_``n``.u_staging.merge_stage_slot == dut.u_slice_``n``.u_staging.write_stage_slot) & \
                    (dut.u_slice_``n``.u_staging.merge_bank == dut.u_slice_``n``.u_staging.write_bank))

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] STABLE_TAG = 8'h3C;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic         msg_valid;
  logic         msg_ready;
  logic         msg_first;
  logic [511:0] msg_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [15:0]  cpl_msg_id;
  logic [1:0]   cpl_status;
  logic [4:0]   cpl_errors;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:6]  axi_araddr;
  logic [8:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [8:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:6]  axi_awaddr;
  logic [8:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [8:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [63:0]  scan_in = '0;
  logic [63:0]  scan_out;

  amo_top dut (.*);

  msg_driver u_source (
    .clk, .rst_n, .msg_valid, .msg_ready, .msg_first, .msg_data
  );

  axi_responder u_memory (
    .clk, .rst_n,
    .axi_arvalid, .axi_arready, .axi_araddr, .axi_arid,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_awid,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp
  );

  reg_host u_host (
    .reg_clk, .reg_rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // probe points: the broadcast register and each slice's staging write stage
  logic       issued;
  logic [7:0] written;

  logic [7:0] bank_written;
  logic [7:0] carried;

  assign issued = dut.el_group;
  assign written = {dut.u_slice_7.u_staging.write_stage_valid, dut.u_slice_6.u_staging.write_stage_valid,
                    dut.u_slice_5.u_staging.write_stage_valid, dut.u_slice_4.u_staging.write_stage_valid,
                    dut.u_slice_3.u_staging.write_stage_valid, dut.u_slice_2.u_staging.write_stage_valid,
                    dut.u_slice_1.u_staging.write_stage_valid, dut.u_slice_0.u_staging.write_stage_valid};
  assign bank_written = {
    `BANK_WRITE(7), `BANK_WRITE(6), `BANK_WRITE(5), `BANK_WRITE(4),
    `BANK_WRITE(3), `BANK_WRITE(2), `BANK_WRITE(1), `BANK_WRITE(0)};
  assign carried = {
    `CARRIED(7), `CARRIED(6), `CARRIED(5), `CARRIED(4),
    `CARRIED(3), `CARRIED(2), `CARRIED(1), `CARRIED(0)};

  // cycle numbers as the specification counts them: the parser issues in
  // cycle 0 and the broadcast register is seen at the edge that ends it
  longint unsigned edges = 0;
  longint unsigned issue_edges [$];
  longint unsigned write_edges [8][$];
  int unsigned completions = 0;
  int unsigned failures = 0;

  always @(posedge clk) begin
    edges++;
    if (rst_n) begin
      if (issued)
        issue_edges.push_back(edges);
      for (int slice = 0; slice < 8; slice++)
        if (written[slice]) begin
          write_edges[slice].push_back(edges);
          // the write stage must be the cycle in which its bank is written,
          // unless the next element has taken the half-line from it and so
          // writes both updates in the following cycle
          if (!bank_written[slice] && !carried[slice]) begin
            $display("FAIL slice %0d: write stage valid without a bank write", slice);
            failures++;
          end
        end
      if (cpl_valid && cpl_ready)
        completions++;
    end
  end

  initial begin
    forever #0.625 clk = ~clk;
  end

  initial begin
    forever #5.0 reg_clk = ~reg_clk;
  end

  function automatic logic [2:0] slice_of(logic [41:0] line);
    logic [2:0] result;
    result = '0;
    for (int group = 0; group < 14; group++)
      result ^= line[3*group +: 3];
    return result;
  endfunction

  function automatic logic [41:0] line_in_slice(logic [41:0] line, logic [2:0] slice);
    return {line[41:3], line[2:0] ^ slice_of(line) ^ slice};
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit acked;
    u_host.access(1'b1, address, value, ignored, acked);
    if (!acked) begin
      $display("FAIL register write to 0x%02h not acknowledged", address);
      failures++;
    end
  endtask

  task automatic send(input logic [41:0] line, input int words [$]);
    logic [511:0] beat;
    int count;
    count = words.size();
    beat = '0;
    beat[47:0] = {16'h1000 + 16'(count), 11'h0, STABLE_TAG, 5'd0, 4'(count - 1), 4'd0};
    u_source.push(1'b1, beat);
    beat = '0;
    for (int index = 0; index < count; index++)
      beat[64*index +: 64] = {16'h0, line, 3'(words[index]), 3'b000};
    u_source.push(1'b0, beat);
    for (int index = 0; index < count; index++)
      beat[64*index +: 64] = 64'(index + 1);
    u_source.push(1'b0, beat);
  endtask

  task automatic wait_completion(input int unsigned expected);
    int waited;
    waited = 0;
    while (completions < expected && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (completions < expected) begin
      $display("FAIL message %0d did not complete", expected);
      failures++;
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic void expect_cycle(string what, longint unsigned issue, longint unsigned write,
                                       int expected, int limit);
    int cycle;
    cycle = int'(write - issue) + 1;
    $display("%s: written back at the end of cycle %0d (specification %0d)", what, cycle, expected);
    if (cycle != expected) begin
      $display("FAIL %s: cycle %0d, expected %0d", what, cycle, expected);
      failures++;
    end
    if (cycle > limit) begin
      $display("FAIL %s: later than the %0d cycles allowed", what, limit);
      failures++;
    end
  endfunction

  initial begin
    int words [$];
    logic [41:0] line;
    int unsigned sent;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    reg_write(8'h20, 32'h0);
    reg_write(8'h24, 32'h0);
    reg_write(8'h28, 32'hFFFF_FFFF);
    reg_write(8'h2C, 32'h3FF);
    reg_write(8'h30, {23'h0, 1'b1, STABLE_TAG});
    reg_write(8'h34, 32'h0);
    repeat (50) @(posedge clk);
    sent = 0;

    // a lone element into each slice
    for (int slice = 0; slice < 8; slice++) begin
      int before_issue;
      int before_write;
      line = line_in_slice(42'h2A5_1234_5670 + 42'(slice * 977), 3'(slice));
      words = '{2};
      before_issue = issue_edges.size();
      before_write = write_edges[slice].size();
      send(line, words);
      sent++;
      wait_completion(sent);
      if (issue_edges.size() != before_issue + 1 || write_edges[slice].size() != before_write + 1) begin
        $display("FAIL lone element in slice %0d: %0d issues and %0d write-backs seen", slice,
                 issue_edges.size() - before_issue, write_edges[slice].size() - before_write);
        failures++;
      end else begin
        expect_cycle($sformatf("lone element, slice %0d", slice), issue_edges[before_issue],
                     write_edges[slice][before_write], 7, 9);
      end
    end

    // a burst of eight into one slice, words ordered so that no read meets a
    // write of its bank
    for (int slice = 0; slice < 8; slice += 5) begin
      int before_issue;
      int before_write;
      line = line_in_slice(42'h155_0000_0AB0 + 42'(slice * 31), 3'(slice));
      words = '{0, 1, 4, 5, 2, 3, 6, 7};
      before_issue = issue_edges.size();
      before_write = write_edges[slice].size();
      send(line, words);
      sent++;
      wait_completion(sent);
      if (write_edges[slice].size() != before_write + 8) begin
        $display("FAIL burst into slice %0d: %0d write-backs seen, expected 8", slice,
                 write_edges[slice].size() - before_write);
        failures++;
      end else begin
        for (int element = 0; element < 8; element++)
          expect_cycle($sformatf("burst element %0d, slice %0d", element, slice), issue_edges[before_issue],
                       write_edges[slice][before_write + element], 7 + element, 7 + element);
      end
    end

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
