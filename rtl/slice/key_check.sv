module key_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        key_valid,
  input  logic [4:0]  key_index,
  input  logic [92:0] key_data,

  output logic        key_ce,
  output logic        key_we,
  output logic [4:0]  key_addr,
  output logic [45:0] key_wdata_low,
  output logic [45:0] key_wdata_high,
  input  logic [45:0] key_rdata_low,
  input  logic [45:0] key_rdata_high,

  input  logic        head_valid,
  input  logic [41:0] head_line,
  input  logic [2:0]  head_word,
  input  logic        head_bad,
  input  logic [63:0] head_operand,
  input  logic [5:0]  head_tag,
  input  logic [2:0]  head_op,
  input  logic [12:0] head_key,
  output logic        head_pop,

  output logic        check_valid,
  output logic [41:0] check_line,
  output logic [2:0]  check_word,
  output logic [63:0] check_operand,
  output logic [5:0]  check_tag,
  output logic [2:0]  check_op,
  output logic        check_reject,
  input  logic        check_go,

  input  logic [5:0]  query_tag,
  output logic        holds_tag
);

  // key write
  logic [31:0] entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (key_valid) begin
      entry_valid[key_index] <= key_data[92];
    end
  end

  // The head is read in every cycle without a key write, whether or not it
  // moves on. A stalled element therefore keeps its check result in
  // check_reject_held, because the SRAM output belongs to the next head by then.
  assign key_ce = key_valid || head_valid;
  assign key_we = key_valid;
  assign key_addr = key_valid ? key_index : head_key[4:0];
  assign key_wdata_low = {key_data[87:84], key_data[41:0]};
  assign key_wdata_high = {key_data[91:88], key_data[83:42]};

  assign head_pop = head_valid && !key_valid && (!check_valid || check_go);

  // key stage register
  logic        check_fresh;
  logic        check_reject_held;
  logic        check_bad;
  logic [12:0] check_key;
  logic        check_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_fresh <= 1'b0;
    end else begin
      check_valid <= head_pop || (check_valid && !check_go);
      check_fresh <= head_pop;
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (head_pop),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_line <= head_line;
    check_word <= head_word;
    check_bad <= head_bad;
    check_operand <= head_operand;
    check_tag <= head_tag;
    check_op <= head_op;
    check_key <= head_key;
  end

  // key and bounds check
  logic [7:0]  entry_tag;
  logic [41:0] entry_base;
  logic [41:0] entry_limit;
  logic        reject_now;

  assign entry_tag = {key_rdata_high[45:42], key_rdata_low[45:42]};
  assign entry_base = key_rdata_low[41:0];
  assign entry_limit = key_rdata_high[41:0];

  assign reject_now = check_bad
                   || !entry_valid[check_key[4:0]]
                   || (entry_tag != check_key[12:5])
                   || (check_line < entry_base)
                   || (check_line > entry_limit);

  assign check_reject = check_fresh ? reject_now : check_reject_held;

  always_ff @(posedge clk) begin
    check_reject_held <= check_reject;
  end

  assign holds_tag = check_valid && (check_tag == query_tag);

endmodule
