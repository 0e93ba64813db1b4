`timescale 1ns/1ps

module tb_leaf;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("error: %s", what);
    end
  endtask

  // line bank
  logic         bank_ce = 1'b0;
  logic         bank_we = 1'b0;
  logic [5:0]   bank_addr = '0;
  logic [255:0] bank_wdata = '0;
  logic [255:0] bank_rdata;

  // pending table
  logic        pend_ren = 1'b0;
  logic [5:0]  pend_raddr = '0;
  logic        pend_wen = 1'b0;
  logic [5:0]  pend_waddr = '0;
  logic [63:0] pend_wdata = '0;
  logic [63:0] pend_rdata;

  // key half
  logic        key_ce = 1'b0;
  logic        key_we = 1'b0;
  logic [4:0]  key_addr = '0;
  logic [45:0] key_wdata = '0;
  logic [45:0] key_rdata;

  // shared test bus
  logic       bist_en = 1'b0;
  logic       bist_ce = 1'b0;
  logic       bist_we = 1'b0;
  logic [5:0] bist_addr = '0;
  logic       bist_bg = 1'b0;
  logic       bist_check = 1'b0;
  logic [2:0] bist_fail;

  sram_64x256 u_bank (
    .clk        (clk),
    .ce         (bank_ce),
    .we         (bank_we),
    .addr       (bank_addr),
    .wdata      (bank_wdata),
    .rdata      (bank_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[0])
  );

  sram_64x64 u_pending (
    .clk        (clk),
    .ren        (pend_ren),
    .raddr      (pend_raddr),
    .rdata      (pend_rdata),
    .wen        (pend_wen),
    .waddr      (pend_waddr),
    .wdata      (pend_wdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[1])
  );

  sram_32x46 u_key (
    .clk        (clk),
    .ce         (key_ce),
    .we         (key_we),
    .addr       (key_addr),
    .wdata      (key_wdata),
    .rdata      (key_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[2])
  );

  // clock gate
  logic gate_en = 1'b0;
  logic gate_test_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // reset synchronizer and 2-flop synchronizer
  logic arst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sync_rst_n;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (sync_rst_n)
  );

  sync_2ff #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  // stimulus changes after the falling edge
  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic bist_op(input logic ce, input logic we, input int addr, input logic bg, input logic chk);
    bist_ce = ce;
    bist_we = we;
    bist_addr = 6'(addr);
    bist_bg = bg;
    bist_check = chk;
    cycle();
  endtask

  localparam logic [255:0] LINE_A = {8{32'h1234_5678}};
  localparam logic [255:0] LINE_B = {8{32'h9abc_def0}};

  initial begin
    cycle();

    // functional write, read, hold across a write and idle cycles
    bank_ce = 1'b1; bank_we = 1'b1; bank_addr = 6'd5;  bank_wdata = LINE_A; cycle();
    bank_addr = 6'd40; bank_wdata = LINE_B; cycle();
    bank_we = 1'b0; bank_addr = 6'd5; cycle();
    check(bank_rdata == LINE_A, "bank read of row 5");
    bank_we = 1'b1; bank_addr = 6'd5; bank_wdata = '0; cycle();
    check(bank_rdata == LINE_A, "bank rdata changed by a write");
    bank_ce = 1'b0; repeat (3) cycle();
    check(bank_rdata == LINE_A, "bank rdata not held while idle");
    bank_ce = 1'b1; bank_we = 1'b0; bank_addr = 6'd40; cycle();
    bank_ce = 1'b0;
    check(bank_rdata == LINE_B, "bank read of row 40");

    pend_wen = 1'b1; pend_waddr = 6'd63; pend_wdata = 64'hfeed_0000_0000_beef; cycle();
    pend_waddr = 6'd7; pend_wdata = 64'h0123_4567_89ab_cdef;
    pend_ren = 1'b1; pend_raddr = 6'd63; cycle();
    pend_wen = 1'b0; pend_ren = 1'b0;
    check(pend_rdata == 64'hfeed_0000_0000_beef, "pending read of row 63 beside a write");
    pend_ren = 1'b1; pend_raddr = 6'd7; cycle();
    pend_ren = 1'b0; cycle();
    check(pend_rdata == 64'h0123_4567_89ab_cdef, "pending read of row 7");

    key_ce = 1'b1; key_we = 1'b1; key_addr = 5'd1; key_wdata = 46'h2aaa_5555_1234; cycle();
    key_we = 1'b0; cycle();
    key_ce = 1'b0;
    check(key_rdata == 46'h2aaa_5555_1234, "key read of row 1");

    // test writes and compares through the collar
    bist_en = 1'b1;
    bist_op(1'b1, 1'b1, 33, 1'b1, 1'b0);
    bist_op(1'b1, 1'b1, 2, 1'b1, 1'b0);
    bist_op(1'b1, 1'b0, 2, 1'b1, 1'b0);
    bist_op(1'b0, 1'b0, 2, 1'b1, 1'b1);
    check(bist_fail == 3'b000, $sformatf("fail %b on a matching word", bist_fail));
    check(bank_rdata == '1 && pend_rdata == '1 && key_rdata == '1, "collar write data");
    bist_op(1'b0, 1'b0, 2, 1'b0, 1'b1);
    check(bist_fail == 3'b111, $sformatf("fail %b on a mismatching word", bist_fail));
    bist_op(1'b0, 1'b0, 2, 1'b0, 1'b0);
    check(bist_fail == 3'b000, $sformatf("fail %b not cleared after one cycle", bist_fail));

    // A test read above row 31 misses the key macro and its compare is skipped.
    bist_op(1'b1, 1'b0, 33, 1'b0, 1'b0);
    bist_op(1'b0, 1'b0, 33, 1'b0, 1'b1);
    check(bist_fail == 3'b011, $sformatf("fail %b after a read of row 33", bist_fail));
    bist_en = 1'b0;
    key_ce = 1'b1; key_addr = 5'd1; cycle();
    key_ce = 1'b0;
    check(key_rdata == 46'h2aaa_5555_1234, "test write to row 33 reached row 1 of the key macro");

    // clock gate
    gated_edges = 0;
    gate_en = 1'b1; repeat (4) cycle();
    gate_en = 1'b0; repeat (4) cycle();
    gate_test_en = 1'b1; repeat (2) cycle();
    gate_test_en = 1'b0; repeat (2) cycle();
    check(gated_edges == 6, $sformatf("%0d gated clock edges, expected 6", gated_edges));

    // reset release after two edges, bypass in test mode
    repeat (2) cycle();
    check(sync_rst_n === 1'b0, "synchronized reset not asserted");
    arst_n = 1'b1;
    cycle();
    check(sync_rst_n === 1'b0, "synchronized reset released after one edge");
    cycle();
    check(sync_rst_n === 1'b1, "synchronized reset not released after two edges");
    #0.2 arst_n = 1'b0;
    #0.01 check(sync_rst_n === 1'b0, "synchronized reset not asserted at once");
    test_mode = 1'b1;
    #0.01 arst_n = 1'b1;
    #0.01 check(sync_rst_n === 1'b1, "test mode does not bypass the reset synchronizer");
    test_mode = 1'b0;
    cycle();

    // two-flop synchronizer latency
    sync_d = 4'ha;
    cycle();
    check(sync_q != 4'ha, "synchronizer passed data after one edge");
    cycle();
    check(sync_q == 4'ha, "synchronizer did not pass data after two edges");

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
