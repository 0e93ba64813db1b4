module sram_64x256 (
  input  logic         clk,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_bg,
  input  logic         bist_check,
  output logic         bist_fail
);

  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;

  // test input mux
  assign mem_ce    = bist_en ? bist_ce   : ce;
  assign mem_we    = bist_en ? bist_we   : we;
  assign mem_addr  = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? {256{bist_bg}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

  // read compare
  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (rdata != {256{bist_bg}});
  end

endmodule
