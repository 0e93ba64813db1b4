module line_cache #(
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  int           bresp_latency,

  input  logic         ar_valid,
  input  logic [41:0]  ar_line,
  input  logic [8:0]   ar_id,

  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic [511:0] rd_data,
  input  logic         rd_credit,

  input  logic         wr_valid,
  input  logic [41:0]  wr_line,
  input  logic [8:0]   wr_id,
  input  logic [7:0]   wr_strb,
  input  logic [511:0] wr_data,

  output logic         bresp_valid,
  output logic [5:0]   bresp_slot,

  output logic         idle,
  output int           errors
);

  typedef struct {
    int          due;
    logic [41:0] line;
    logic [5:0]  slot;
    logic [7:0]  strb;
    logic [511:0] data;
  } access_t;

  logic [511:0] memory [logic [41:0]];
  access_t      reads [$];
  access_t      writes [$];
  int           busy [logic [41:0]];
  int           credits;
  int           cycle;

  function automatic logic [511:0] peek(input logic [41:0] line);
    return memory.exists(line) ? memory[line] : '0;
  endfunction

  function automatic void poke(input logic [41:0] line, input int word, input logic [63:0] value);
    logic [511:0] data;
    data = peek(line);
    data[64*word +: 64] = value;
    memory[line] = data;
  endfunction

  function automatic void clear();
    memory.delete();
  endfunction

  assign idle = (reads.size() == 0) && (writes.size() == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      busy.delete();
      credits <= 2;
      cycle <= 0;
      errors <= 0;
      rd_valid <= 1'b0;
      bresp_valid <= 1'b0;
    end else begin
      automatic int next_credits = credits + int'(rd_credit);

      // requests seen in this cycle
      if (ar_valid) begin
        if (ar_id[8:6] != slice_id) begin
          $error("read id %h names another slice", ar_id);
          errors <= errors + 1;
        end
        if (busy.exists(ar_line)) begin
          $error("read of line %h meets an outstanding access of the line", ar_line);
          errors <= errors + 1;
        end
        busy[ar_line] = 1;
        reads.push_back('{cycle + READ_LATENCY, ar_line, ar_id[5:0], 8'h00, '0});
      end
      if (wr_valid) begin
        if (wr_id[8:6] != slice_id) begin
          $error("write id %h names another slice", wr_id);
          errors <= errors + 1;
        end
        if (busy.exists(wr_line)) begin
          $error("write of line %h meets an outstanding access of the line", wr_line);
          errors <= errors + 1;
        end
        busy[wr_line] = 1;
        writes.push_back('{cycle + bresp_latency, wr_line, wr_id[5:0], wr_strb, wr_data});
      end

      // read data for the next cycle, taken from the line at that time
      rd_valid <= 1'b0;
      if (reads.size() != 0 && reads[0].due <= cycle + 1 && next_credits > 0) begin
        access_t read;
        read = reads.pop_front();
        rd_valid <= 1'b1;
        rd_slot <= read.slot;
        rd_data <= peek(read.line);
        busy.delete(read.line);
        next_credits--;
      end
      credits <= next_credits;

      // write response for the next cycle, which also stores the line
      bresp_valid <= 1'b0;
      if (writes.size() != 0 && writes[0].due <= cycle + 1) begin
        access_t write;
        logic [511:0] data;
        write = writes.pop_front();
        data = peek(write.line);
        for (int word = 0; word < 8; word++) begin
          if (write.strb[word]) data[64*word +: 64] = write.data[64*word +: 64];
        end
        memory[write.line] = data;
        busy.delete(write.line);
        bresp_valid <= 1'b1;
        bresp_slot <= write.slot;
      end

      cycle <= cycle + 1;
    end
  end

endmodule
