module sram_32x46 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic        mem_ce;
  logic        mem_we;
  logic [4:0]  mem_addr;
  logic [45:0] mem_wdata;
  logic        skip_read;

  // test input mux
  assign mem_ce    = bist_en ? (bist_ce && !bist_addr[5]) : ce;
  assign mem_we    = bist_en ? bist_we : we;
  assign mem_addr  = bist_en ? bist_addr[4:0] : addr;
  assign mem_wdata = bist_en ? {46{bist_bg}} : wdata;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

  // A test read above address 31 is not issued, so rdata still holds the
  // previous word. Remember that and suppress the compare that follows.
  always_ff @(posedge clk) begin
    if (bist_en && bist_ce && !bist_we) skip_read <= bist_addr[5];
  end

  // read compare
  always_ff @(posedge clk) begin
    bist_fail <= bist_check && !skip_read && (rdata != {46{bist_bg}});
  end

endmodule
