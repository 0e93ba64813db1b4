module bist_harness (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en
);

  logic         core_rst_n;
  logic         request;
  logic         done;
  logic [279:0] result;
  logic         bist_start;
  logic         bist_shift;
  logic [7:0]   slice_done;
  logic [8:0]   chain;
  logic [7:0]   chain_in;
  logic         hop;

  reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tap_ctrl u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .mbist_request (request),
    .mbist_done    (done),
    .mbist_result  (result)
  );

  mbist_top u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request    (request),
    .done       (done),
    .result     (result),
    .bist_start (bist_start),
    .slice_done (slice_done),
    .bist_shift (bist_shift),
    .bist_sout  (chain[8])
  );

  assign chain[0] = 1'b0;

  // the top's register between u_slice_4 and u_slice_5
  always_ff @(posedge clk) begin
    if (!core_rst_n)     hop <= 1'b0;
    else if (bist_shift) hop <= chain[5];
  end

  for (genvar s = 0; s < 8; s++) begin : g_link
    assign chain_in[s] = (s == 5) ? hop : chain[s];
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    bist_slice u_slice (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .start    (bist_start),
      .done     (slice_done[s]),
      .shift    (bist_shift),
      .sin      (chain_in[s]),
      .sout     (chain[s+1])
    );
  end

endmodule

module bist_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic done,
  input  logic shift,
  input  logic sin,
  output logic sout
);

  logic       bist_en;
  logic       bist_ce;
  logic       bist_we;
  logic [5:0] bist_addr;
  logic       bist_bg;
  logic       bist_check;
  logic [4:0] bist_fail;

  slice_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .done       (done),
    .shift      (shift),
    .sin        (sin),
    .sout       (sout),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail)
  );

  // functional ports idle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_64x256 u_ram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (6'd0),
      .wdata      (256'd0),
      .rdata      (),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_bg    (bist_bg),
      .bist_check (bist_check),
      .bist_fail  (bist_fail[b])
    );
  end

  sram_64x64 u_pending (
    .clk        (clk),
    .ren        (1'b0),
    .raddr      (6'd0),
    .rdata      (),
    .wen        (1'b0),
    .waddr      (6'd0),
    .wdata      (64'd0),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[2])
  );

  for (genvar h = 0; h < 2; h++) begin : g_key
    sram_32x46 u_ram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (5'd0),
      .wdata      (46'd0),
      .rdata      (),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_bg    (bist_bg),
      .bist_check (bist_check),
      .bist_fail  (bist_fail[3+h])
    );
  end

endmodule
