module sram_64x64 (
  input  logic        clk,

  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic        mem_ren;
  logic [5:0]  mem_raddr;
  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;

  // test input mux
  assign mem_ren   = bist_en ? (bist_ce && !bist_we) : ren;
  assign mem_raddr = bist_en ? bist_addr : raddr;
  assign mem_wen   = bist_en ? (bist_ce && bist_we) : wen;
  assign mem_waddr = bist_en ? bist_addr : waddr;
  assign mem_wdata = bist_en ? {64{bist_bg}} : wdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (rdata),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // read compare
  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (rdata != {64{bist_bg}});
  end

endmodule
