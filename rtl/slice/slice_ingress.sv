module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         el_group,
  input  logic         el_last,
  input  logic [5:0]   el_tag,
  input  logic [2:0]   el_op,
  input  logic [12:0]  el_key,
  input  logic [3:0]   el_valid,
  input  logic [167:0] el_line,
  input  logic [11:0]  el_word,
  input  logic [3:0]   el_bad,
  input  logic [255:0] el_operand,
  output logic         el_credit,

  output logic         group_valid,
  output logic         group_last,
  output logic [5:0]   group_tag,
  output logic [2:0]   group_count,

  output logic         head_valid,
  output logic [41:0]  head_line,
  output logic [2:0]   head_word,
  output logic         head_bad,
  output logic [63:0]  head_operand,
  output logic [5:0]   head_tag,
  output logic [2:0]   head_op,
  output logic [12:0]  head_key,
  input  logic         head_pop,

  input  logic [5:0]   query_tag,
  output logic         holds_tag
);

  localparam int LANE_BITS = 42 + 3 + 1 + 64;
  localparam int ENTRY_BITS = 6 + 3 + 13 + LANE_BITS;

  // input register
  logic                      in_group;
  logic [3:0]                in_valid;
  logic                      in_last;
  logic [5:0]                in_tag;
  logic [2:0]                in_op;
  logic [12:0]               in_key;
  logic [3:0][LANE_BITS-1:0] in_lane;
  logic                      group_clk;
  logic [3:0]                lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_group <= 1'b0;
      in_valid <= '0;
    end else begin
      in_group <= el_group;
      in_valid <= el_group ? el_valid : 4'b0;
    end
  end

  clock_gate u_group_gate (
    .clk     (clk),
    .en      (el_group),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    in_last <= el_last;
    in_tag <= el_tag;
    in_op <= el_op;
    in_key <= el_key;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_lane_gate (
      .clk     (clk),
      .en      (el_group && el_valid[lane]),
      .test_en (scan_en),
      .gclk    (lane_clk[lane])
    );

    logic [LANE_BITS-1:0] lane_data;

    always_ff @(posedge lane_clk[lane]) begin
      lane_data <= {el_line[42*lane +: 42], el_word[3*lane +: 3], el_bad[lane], el_operand[64*lane +: 64]};
    end

    assign in_lane[lane] = lane_data;
  end

  assign group_valid = in_group;
  assign group_last = in_last;
  assign group_tag = in_tag;
  assign group_count = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]);

  // queue placement
  // The valid lanes are packed in lane order from the write pointer. Entry e
  // sits in column e % 4, so each column takes at most one lane per group
  // and needs only one 4:1 data mux for its eight entries.
  logic [4:0]                write_pointer;
  logic [4:0]                read_pointer;
  logic [5:0]                fill;
  logic [3:0][4:0]           position;
  logic [3:0][3:0]           column_lane;
  logic [3:0]                column_write;
  logic [3:0][2:0]           column_row;
  logic [3:0][LANE_BITS-1:0] column_data;
  logic [31:0]               entry_write;
  logic [31:0]               entry_valid;
  logic [31:0]               entry_clk;
  logic [ENTRY_BITS-1:0]     entry [32];

  assign position[0] = write_pointer;

  for (genvar lane = 1; lane < 4; lane++) begin : g_position
    assign position[lane] = position[lane-1] + 5'(in_valid[lane-1]);
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_row[column] = '0;
      column_data[column] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        column_lane[column][lane] = in_valid[lane] && (position[lane][1:0] == 2'(column));
        if (column_lane[column][lane]) begin
          column_row[column] = column_row[column] | position[lane][4:2];
          column_data[column] = column_data[column] | in_lane[lane];
        end
      end
      column_write[column] = |column_lane[column];
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_entry
    assign entry_write[index] = column_write[index % 4] && (column_row[index % 4] == 3'(index / 4));

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write[index]),
      .test_en (scan_en),
      .gclk    (entry_clk[index])
    );

    logic [ENTRY_BITS-1:0] entry_data;

    always_ff @(posedge entry_clk[index]) begin
      entry_data <= {in_tag, in_op, in_key, column_data[index % 4]};
    end

    assign entry[index] = entry_data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      entry_valid <= '0;
      el_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(group_count);
      read_pointer <= read_pointer + 5'(head_pop);
      fill <= fill + 6'(group_count) - 6'(head_pop);
      entry_valid <= (entry_valid & ~(head_pop ? 32'(1) << read_pointer : 32'd0)) | entry_write;
      el_credit <= head_pop;
    end
  end

  // queue head
  // An element that meets an empty queue is written into the head entry in
  // the same cycle, which is the bypass of the pipeline table.
  assign head_valid = (fill != 6'd0);
  assign {head_tag, head_op, head_key, head_line, head_word, head_bad, head_operand} = entry[read_pointer];

  // retire query
  logic [31:0] entry_holds;

  for (genvar index = 0; index < 32; index++) begin : g_query
    assign entry_holds[index] = entry_valid[index] && (entry[index][ENTRY_BITS-1 -: 6] == query_tag);
  end

  assign holds_tag = ((in_valid != 4'b0) && (in_tag == query_tag)) || (entry_holds != 32'b0);

endmodule
