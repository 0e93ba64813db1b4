module chain_slices_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_pkg::*;

  localparam logic [4:0] KEY_INDEX = 5'd3;
  localparam logic [7:0] KEY_TAG = 8'h5a;
  localparam int SLICE_AT [8] = '{5, 0, 6, 1, 7, 2, 3, 4};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= rst_n ? cycle + 1 : 0;

  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL %s", text);
  endfunction

  // chains, indexed by position; position 0 has its inputs tied off
  logic        ar_valid [9];
  logic [41:0] ar_line [9];
  logic [8:0]  ar_id [9];
  logic        wr_valid [9];
  logic [41:0] wr_line [9];
  logic [8:0]  wr_id [9];
  logic [7:0]  wr_strb [9];
  logic [511:0] wr_data [9];

  assign ar_valid[0] = 1'b0;
  assign ar_line[0] = '0;
  assign ar_id[0] = '0;
  assign wr_valid[0] = 1'b0;
  assign wr_line[0] = '0;
  assign wr_id[0] = '0;
  assign wr_strb[0] = '0;
  assign wr_data[0] = '0;

  // element ports, indexed by slice
  logic         el_group [8];
  logic [5:0]   el_tag [8];
  logic [41:0]  el_line [8];
  logic         el_credit [8];
  logic         key_valid = 1'b0;
  logic         ar_issue [8];
  logic         ar_waiting [8];
  logic [3:0]   chain_count;
  int           cache_errors [8];
  logic [63:0]  is_free [8];

  for (genvar position = 0; position < 8; position++) begin : g_chain
    localparam int SLICE = SLICE_AT[position];

    logic         rd_valid;
    logic [5:0]   rd_slot;
    logic [511:0] rd_data;
    logic         rd_credit;
    logic         bresp_valid;
    logic [5:0]   bresp_slot;
    logic         cache_idle;
    logic [7:0]   scan_out;
    logic         ret_in_ready;
    logic         ret_out_valid;
    logic [5:0]   ret_out_tag;
    logic [4:0]   ret_out_count;
    logic [4:0]   ret_out_errors;
    logic         bist_done;
    logic         bist_sout;
    logic         el_credit_out;

    amo_slice u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .el_group       (el_group[SLICE]),
      .el_last        (1'b1),
      .el_tag         (el_tag[SLICE]),
      .el_op          (OP_ADD),
      .el_key         ({KEY_TAG, KEY_INDEX}),
      .el_valid       ({3'b000, el_group[SLICE]}),
      .el_line        ({126'd0, el_line[SLICE]}),
      .el_word        (12'd0),
      .el_bad         (4'd0),
      .el_operand     (256'd1),
      .el_credit      (el_credit_out),
      .key_valid      (key_valid),
      .key_index      (KEY_INDEX),
      .key_data       ({1'b1, KEY_TAG, 42'h3ff_ffff_ffff, 42'd0}),
      .close_age      (8'd16),
      .ar_in_valid    (ar_valid[position]),
      .ar_in_line     (ar_line[position]),
      .ar_in_id       (ar_id[position]),
      .ar_out_valid   (ar_valid[position + 1]),
      .ar_out_line    (ar_line[position + 1]),
      .ar_out_id      (ar_id[position + 1]),
      .ar_hold        (1'b0),
      .rd_valid       (rd_valid),
      .rd_slot        (rd_slot),
      .rd_data        (rd_data),
      .rd_credit      (rd_credit),
      .wr_in_valid    (wr_valid[position]),
      .wr_in_line     (wr_line[position]),
      .wr_in_id       (wr_id[position]),
      .wr_in_strb     (wr_strb[position]),
      .wr_in_data     (wr_data[position]),
      .wr_out_valid   (wr_valid[position + 1]),
      .wr_out_line    (wr_line[position + 1]),
      .wr_out_id      (wr_id[position + 1]),
      .wr_out_strb    (wr_strb[position + 1]),
      .wr_out_data    (wr_data[position + 1]),
      .wr_hold        (1'b0),
      .bresp_valid    (bresp_valid),
      .bresp_slot     (bresp_slot),
      .ret_in_valid   (1'b0),
      .ret_in_ready   (ret_in_ready),
      .ret_in_tag     (6'd0),
      .ret_in_count   (5'd0),
      .ret_in_errors  (5'd0),
      .ret_out_valid  (ret_out_valid),
      .ret_out_ready  (1'b1),
      .ret_out_tag    (ret_out_tag),
      .ret_out_count  (ret_out_count),
      .ret_out_errors (ret_out_errors),
      .bist_start     (1'b0),
      .bist_done      (bist_done),
      .bist_shift     (1'b0),
      .bist_sin       (1'b0),
      .bist_sout      (bist_sout),
      .slice_id       (3'(SLICE)),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        ('0),
      .scan_out       (scan_out)
    );

    // the port takes the last stage every cycle and routes by the ID
    line_cache #(.READ_LATENCY(3)) u_cache (
      .clk           (clk),
      .rst_n         (rst_n),
      .slice_id      (3'(SLICE)),
      .bresp_latency (2),
      .ar_valid      (ar_valid[8] && ar_id[8][8:6] == 3'(SLICE)),
      .ar_line       (ar_line[8]),
      .ar_id         (ar_id[8]),
      .rd_valid      (rd_valid),
      .rd_slot       (rd_slot),
      .rd_data       (rd_data),
      .rd_credit     (rd_credit),
      .wr_valid      (wr_valid[8] && wr_id[8][8:6] == 3'(SLICE)),
      .wr_line       (wr_line[8]),
      .wr_id         (wr_id[8]),
      .wr_strb       (wr_strb[8]),
      .wr_data       (wr_data[8]),
      .bresp_valid   (bresp_valid),
      .bresp_slot    (bresp_slot),
      .idle          (cache_idle),
      .errors        (cache_errors[SLICE])
    );

    assign el_credit[SLICE] = el_credit_out;
    assign ar_issue[SLICE] = u_slice.u_rmw.ar_issue;
    assign ar_waiting[SLICE] = u_slice.u_rmw.ar_ready && (u_slice.u_rmw.reading_count < 5'd16);
    assign is_free[SLICE] = u_slice.u_hazard.is_free;

    if (position == 0) begin : g_count
      assign chain_count = u_slice.u_rmw.ar_time;
    end
  end

  // traffic: lone lines every 16 cycles into the first two positions, and a
  // standing backlog of closed lines in every other slice
  int lone_offset [2];
  int credits [8];
  int serial [8];
  bit backlog [8] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};

  function automatic logic [41:0] line_of(int slice, int index);
    logic [41:0] line;
    logic [2:0] hash;
    line = {8'(slice + 1), 20'h0, 14'(index)} << 3;
    hash = '0;
    for (int group = 0; group < 14; group++)
      hash ^= line[3*group +: 3];
    return {line[41:3], line[2:0] ^ hash ^ 3'(slice)};
  endfunction

  always @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!rst_n)
        credits[slice] = 32;
      else
        credits[slice] += int'(el_credit[slice]);
    end
  end

  bit traffic_on = 1'b0;

  always @(posedge clk) begin
    #0.1;
    for (int slice = 0; slice < 8; slice++) begin
      bit send;
      send = 1'b0;
      if (traffic_on) begin
        if (slice == 5)
          send = (cycle % 16) == lone_offset[0];
        else if (slice == 0)
          send = (cycle % 16) == lone_offset[1];
        else if (backlog[slice])
          send = credits[slice] > 0 && $countones(~is_free[slice]) < 40;
      end
      el_group[slice] = send;
      if (send) begin
        credits[slice]--;
        el_tag[slice] = 6'(serial[slice]);
        el_line[slice] = line_of(slice, serial[slice]);
        serial[slice]++;
      end
    end
  end

  // longest wait of each slice with a read ready and room to read
  int wait_now [8];
  int wait_longest [8];
  int reads [8];
  int lone_waves [2][16];
  bit measuring = 1'b0;

  always @(posedge clk) begin
    if (rst_n && measuring)
      for (int slice = 0; slice < 8; slice++) begin
        if (ar_issue[slice]) begin
          reads[slice]++;
          if (slice == 5)
            lone_waves[0][chain_count]++;
          if (slice == 0)
            lone_waves[1][(chain_count + 15) % 16]++;
        end
        if (ar_issue[slice] || !ar_waiting[slice]) begin
          wait_now[slice] = 0;
        end else begin
          wait_now[slice]++;
          if (wait_now[slice] > wait_longest[slice])
            wait_longest[slice] = wait_now[slice];
        end
      end
  end

  task automatic run_point(input int offset_first, input int offset_second, input int cycles,
                           output int longest [8], output int counted [8], output int waves [2]);
    lone_offset = '{offset_first, offset_second};
    rst_n = 1'b0;
    traffic_on = 1'b0;
    measuring = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      serial[slice] = 0;
      wait_now[slice] = 0;
      wait_longest[slice] = 0;
      reads[slice] = 0;
    end
    lone_waves = '{default: '{default: 0}};
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge clk);
    #0.1 key_valid = 1'b1;
    @(posedge clk);
    #0.1 key_valid = 1'b0;
    traffic_on = 1'b1;
    repeat (200) @(posedge clk);
    measuring = 1'b1;
    repeat (cycles) @(posedge clk);
    measuring = 1'b0;
    traffic_on = 1'b0;
    longest = wait_longest;
    counted = reads;
    waves[0] = lone_waves[0][0] + lone_waves[0][8];
    waves[1] = lone_waves[1][0] + lone_waves[1][8];
    for (int slice = 0; slice < 8; slice++)
      if (cache_errors[slice] != 0)
        fail($sformatf("line cache of u_slice_%0d saw %0d errors", slice, cache_errors[slice]));
  endtask

  initial begin
    int cycles;
    int limit;
    int worst;
    int worst_first;
    int worst_second;
    int worst_reads;
    int worst_waves [2];
    int longest [8];
    int counted [8];
    int waves [2];
    int sweep;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1600;
    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 16;
    limit = 48;
    worst = -1;
    for (int first = 0; first < sweep; first++)
      for (int second = 0; second < sweep; second++) begin
        run_point(first, second, cycles, longest, counted, waves);
        if (longest[4] > worst) begin
          worst = longest[4];
          worst_first = first;
          worst_second = second;
          worst_reads = counted[4];
          worst_waves = waves;
        end
        for (int slice = 0; slice < 8; slice++)
          if (longest[slice] > limit)
            fail($sformatf("lone lines at offsets %0d and %0d: u_slice_%0d waited %0d cycles with a read ready, %0d reads in %0d cycles",
                           first, second, slice, longest[slice], counted[slice], cycles));
      end
    $display("FIGURE chain_slices worst u_slice_4 wait %0d cycles with %0d reads in %0d cycles, lone lines at offsets %0d and %0d, lone reads in waves 0 and 8: u_slice_5 %0d, u_slice_0 %0d",
             worst, worst_reads, cycles, worst_first, worst_second, worst_waves[0], worst_waves[1]);
    run_point(worst_first, worst_second, cycles, longest, counted, waves);
    for (int position = 0; position < 8; position++)
      $display("FIGURE chain_slices position %0d u_slice_%0d reads %0d longest_wait %0d", position,
               SLICE_AT[position], counted[SLICE_AT[position]], longest[SLICE_AT[position]]);
    if (failures == 0)
      $display("CASE PASS chain_slices");
    else
      $display("CASE FAIL chain_slices: %0d failures", failures);
    $finish;
  end

endmodule
