module pending_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        group_valid,
  input  logic        group_last,
  input  logic [5:0]  group_tag,
  input  logic [2:0]  group_count,

  input  logic        reject_valid,
  input  logic [5:0]  reject_tag,

  output logic        table_ren,
  output logic [5:0]  table_raddr,
  input  logic [4:0]  table_rdata,
  output logic        table_wen,
  output logic [5:0]  table_waddr,
  output logic [4:0]  table_wdata,

  input  logic        ret_in_valid,
  output logic        ret_in_ready,
  input  logic [5:0]  ret_in_tag,
  input  logic [4:0]  ret_in_count,
  input  logic [4:0]  ret_in_errors,
  output logic        ret_out_valid,
  input  logic        ret_out_ready,
  output logic [5:0]  ret_out_tag,
  output logic [4:0]  ret_out_count,
  output logic [4:0]  ret_out_errors,

  output logic [5:0]  query_tag,
  output logic [5:0]  age_base,
  input  logic        query_held
);

  // element count of the message in flight
  // The groups of one message arrive back to back, so one running count is
  // enough. It is written to the row of the message's tag with the last
  // group, also when it is zero.
  logic [4:0] running_count;
  logic [4:0] message_count;

  assign message_count = running_count + 5'(group_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_count <= '0;
    end else if (group_valid) begin
      running_count <= group_last ? 5'd0 : message_count;
    end
  end

  assign table_wen = group_valid && group_last;
  assign table_waddr = group_tag;
  assign table_wdata = message_count;

  // per-tag state
  logic [63:0] last_seen;
  logic [4:0]  errors [64];
  logic        retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= '0;
    end else begin
      if (table_wen) begin
        last_seen[group_tag] <= 1'b1;
      end
      if (retire) begin
        last_seen[query_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tag = 0; tag < 64; tag++) begin
        errors[tag] <= '0;
      end
    end else begin
      if (reject_valid) begin
        errors[reject_tag] <= errors[reject_tag] + 5'd1;
      end
      if (retire) begin
        errors[query_tag] <= '0;
      end
    end
  end

  // token input register
  logic       token_valid;
  logic [4:0] token_count;
  logic [4:0] token_errors;

  assign ret_in_ready = !token_valid;

  // row read stage
  logic       read_valid;
  logic [5:0] read_tag;
  logic [4:0] read_count;
  logic [4:0] read_errors;
  logic       read_move;

  assign read_move = read_valid && (!ret_out_valid || ret_out_ready);
  assign retire = token_valid && last_seen[query_tag] && !query_held && (!read_valid || read_move);

  assign table_ren = retire;
  assign table_raddr = query_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      read_valid <= 1'b0;
      ret_out_valid <= 1'b0;
    end else begin
      if (ret_in_valid && ret_in_ready) begin
        token_valid <= 1'b1;
      end else if (retire) begin
        token_valid <= 1'b0;
      end
      if (retire) begin
        read_valid <= 1'b1;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
      if (read_move) begin
        ret_out_valid <= 1'b1;
      end else if (ret_out_ready) begin
        ret_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_tag <= '0;
    end else if (ret_in_valid && ret_in_ready) begin
      query_tag <= ret_in_tag;
    end
  end

  // slot age reference
  // Once a token has left, no element of its tag is held here, and a later
  // message that reuses the tag is the youngest, so ages count from the tag
  // after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_base <= '0;
    end else if (ret_in_valid && ret_in_ready) begin
      age_base <= ret_in_tag;
    end else if (retire) begin
      age_base <= query_tag + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_in_valid && ret_in_ready) begin
      token_count <= ret_in_count;
      token_errors <= ret_in_errors;
    end
    if (retire) begin
      read_tag <= query_tag;
      read_count <= token_count;
      read_errors <= token_errors + errors[query_tag];
    end
    if (read_move) begin
      ret_out_tag <= read_tag;
      ret_out_count <= read_count + table_rdata;
      ret_out_errors <= read_errors;
    end
  end

endmodule
