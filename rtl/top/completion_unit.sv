module completion_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hdr_take,
  input  logic [15:0] hdr_msg_id,
  input  logic [3:0]  hdr_count,
  input  logic        hdr_invalid,
  output logic [5:0]  hdr_tag,
  output logic [6:0]  open_count,

  output logic        ret_out_valid,
  input  logic        ret_out_ready,
  output logic [5:0]  ret_out_tag,
  output logic [4:0]  ret_out_count,
  output logic [4:0]  ret_out_errors,

  input  logic        ret_in_valid,
  output logic        ret_in_ready,
  input  logic [5:0]  ret_in_tag,
  input  logic [4:0]  ret_in_count,
  input  logic [4:0]  ret_in_errors,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [15:0] cpl_msg_id,
  output logic [1:0]  cpl_status,
  output logic [4:0]  cpl_errors,

  output logic        cpl_event,
  output logic [4:0]  reject_add,
  output logic        count_error
);

  logic [5:0] tail;
  logic [5:0] head;
  logic [5:0] send;
  logic [6:0] unsent;

  assign hdr_tag = tail;

  // message table, written once per header
  logic [63:0][20:0] entry;

  for (genvar tag = 0; tag < 64; tag++) begin : g_entry
    logic        entry_clk;
    logic [20:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .en      (hdr_take & (tail == 6'(tag))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {hdr_invalid, hdr_count, hdr_msg_id};
    end

    assign entry[tag] = stored;
  end

  // tokens into the ring, in tag order
  logic token_load;

  assign token_load = (unsent != 7'd0) & (~ret_out_valid | ret_out_ready);
  assign ret_out_count = '0;
  assign ret_out_errors = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_out_valid <= 1'b0;
      ret_out_tag <= '0;
      send <= '0;
    end else if (token_load) begin
      ret_out_valid <= 1'b1;
      ret_out_tag <= send;
      send <= send + 6'd1;
    end else if (ret_out_ready) begin
      ret_out_valid <= 1'b0;
    end
  end

  // returning token
  logic       back_valid;
  logic [5:0] back_tag;
  logic [4:0] back_count;
  logic [4:0] back_errors;

  assign ret_in_ready = ~back_valid;

  // completion from the returned token and the head entry
  logic        finish;
  logic        cpl_held;
  logic        cpl_taken;
  logic [15:0] head_msg_id;
  logic [3:0]  head_count;
  logic        head_invalid;
  logic [4:0]  message_count;
  logic [4:0]  expected;
  logic        mismatch;

  // the reset also clears cpl_valid at once, not only at the next edge
  assign cpl_valid = cpl_held & rst_n;
  assign cpl_taken = cpl_valid & cpl_ready;
  assign finish = back_valid & (~cpl_valid | cpl_ready);
  assign {head_invalid, head_count, head_msg_id} = entry[head];
  assign message_count = 5'(head_count) + 5'd1;
  assign expected = head_invalid ? 5'd0 : message_count;
  assign mismatch = (back_count != expected) | (back_errors > back_count) | (back_tag != head);

  assign cpl_event = cpl_taken;
  assign reject_add = (finish & ~head_invalid) ? back_errors : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else if (ret_in_valid & ~back_valid) begin
      back_valid <= 1'b1;
    end else if (finish) begin
      back_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_in_valid & ~back_valid) begin
      back_tag <= ret_in_tag;
      back_count <= ret_in_count;
      back_errors <= ret_in_errors;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_held <= 1'b0;
    end else if (finish) begin
      cpl_held <= 1'b1;
    end else if (cpl_ready) begin
      cpl_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      cpl_msg_id <= head_msg_id;
      if (head_invalid) begin
        cpl_status <= 2'd2;
        cpl_errors <= message_count;
      end else begin
        cpl_status <= (back_errors != 5'd0) ? 2'd1 : 2'd0;
        cpl_errors <= back_errors;
      end
    end
  end

  // every element is counted by the slice it entered, rejected or not, so a
  // token that comes back with another count, or in another order, is a design fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_error <= 1'b0;
    end else if (finish & mismatch) begin
      count_error <= 1'b1;
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      unsent <= '0;
      open_count <= '0;
    end else begin
      if (hdr_take) begin
        tail <= tail + 6'd1;
      end
      if (finish) begin
        head <= head + 6'd1;
      end
      unsent <= unsent + 7'(hdr_take) - 7'(token_load);
      open_count <= open_count + 7'(hdr_take) - 7'(cpl_taken);
    end
  end

endmodule
