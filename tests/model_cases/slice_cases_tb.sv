module slice_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_pkg::*;

  localparam logic [41:0] LINE_A = 42'h0_0000_1240;
  localparam logic [41:0] LINE_B = 42'h0_0003_5a07;
  localparam logic [4:0]  KEY_INDEX = 5'd3;
  localparam logic [7:0]  KEY_TAG = 8'h5a;
  localparam int          TIMEOUT = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // slice ports
  logic         el_group = 1'b0;
  logic         el_last = 1'b0;
  logic [5:0]   el_tag = '0;
  logic [2:0]   el_op = '0;
  logic [12:0]  el_key = '0;
  logic [3:0]   el_valid = '0;
  logic [167:0] el_line = '0;
  logic [11:0]  el_word = '0;
  logic [3:0]   el_bad = '0;
  logic [255:0] el_operand = '0;
  logic         el_credit;
  logic         key_valid = 1'b0;
  logic [4:0]   key_index = '0;
  logic [92:0]  key_data = '0;
  logic         ar_out_valid;
  logic [41:0]  ar_out_line;
  logic [8:0]   ar_out_id;
  logic         rd_valid;
  logic [5:0]   rd_slot;
  logic [511:0] rd_data;
  logic         rd_credit;
  logic         wr_out_valid;
  logic [41:0]  wr_out_line;
  logic [8:0]   wr_out_id;
  logic [7:0]   wr_out_strb;
  logic [511:0] wr_out_data;
  logic         bresp_valid;
  logic [5:0]   bresp_slot;
  logic         ret_in_valid = 1'b0;
  logic         ret_in_ready;
  logic [5:0]   ret_in_tag = '0;
  logic         ret_out_valid;
  logic [5:0]   ret_out_tag;
  logic [4:0]   ret_out_count;
  logic [4:0]   ret_out_errors;
  logic         bist_done;
  logic         bist_sout;
  logic [7:0]   scan_out;

  localparam logic [2:0] SLICE_ID = 3'd4;

  int bresp_latency = 1;
  int cache_errors;
  logic cache_idle;

  amo_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (8'd16),
    .ar_in_valid    (1'b0),
    .ar_in_line     ('0),
    .ar_in_id       ('0),
    .ar_out_valid   (ar_out_valid),
    .ar_out_line    (ar_out_line),
    .ar_out_id      (ar_out_id),
    .ar_hold        (1'b0),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit),
    .wr_in_valid    (1'b0),
    .wr_in_line     ('0),
    .wr_in_id       ('0),
    .wr_in_strb     ('0),
    .wr_in_data     ('0),
    .wr_out_valid   (wr_out_valid),
    .wr_out_line    (wr_out_line),
    .wr_out_id      (wr_out_id),
    .wr_out_strb    (wr_out_strb),
    .wr_out_data    (wr_out_data),
    .wr_hold        (1'b0),
    .bresp_valid    (bresp_valid),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid),
    .ret_in_ready   (ret_in_ready),
    .ret_in_tag     (ret_in_tag),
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
    .slice_id       (SLICE_ID),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  line_cache cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (SLICE_ID),
    .bresp_latency (bresp_latency),
    .ar_valid      (ar_out_valid),
    .ar_line       (ar_out_line),
    .ar_id         (ar_out_id),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_data       (rd_data),
    .rd_credit     (rd_credit),
    .wr_valid      (wr_out_valid),
    .wr_line       (wr_out_line),
    .wr_id         (wr_out_id),
    .wr_strb       (wr_out_strb),
    .wr_data       (wr_out_data),
    .bresp_valid   (bresp_valid),
    .bresp_slot    (bresp_slot),
    .idle          (cache_idle),
    .errors        (cache_errors)
  );

  // cycle count from the end of reset
  int cycle;

  always_ff @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // element schedule of one case point
  typedef struct {
    int          at;
    logic [2:0]  op;
    logic [41:0] line;
    logic [2:0]  word;
    logic [63:0] operand;
  } element_t;

  element_t schedule [$];

  // internal views for the coincidence counters and checks
  wire       lookup = dut.u_hazard.check_valid && dut.u_hazard.check_go && !dut.u_hazard.check_reject;
  wire [5:0] lookup_tag = dut.u_hazard.check_tag;
  wire       lookup_merge = dut.u_hazard.do_merge;
  wire       lookup_allocate = dut.u_hazard.do_allocate;
  wire       lookup_hit = dut.u_hazard.hit;
  wire [5:0] lookup_hit_slot = dut.u_hazard.hit_slot;
  wire [5:0] lookup_pick_slot = dut.u_hazard.pick_slot;
  wire       free_valid = dut.u_hazard.free_valid;
  wire [5:0] free_slot = dut.u_hazard.free_slot;
  wire       close_want = dut.u_hazard.close_want;
  wire       close_now = dut.u_hazard.close_now;
  wire       head_busy = dut.u_hazard.head_busy;
  wire [5:0] open_head_slot = dut.u_hazard.open_head_slot;

  // per-point observations
  int first_bresp_cycle;
  int last_lookup_cycle;
  bit last_in_bresp_cycle;
  bit last_in_free_cycle;
  bit last_behind_reused;
  bit last_at_close;
  bit last_merged;
  bit close_held_by_merge;
  logic [5:0] last_tag;
  logic [5:0] line_b_slot;
  int check_errors;
  int closed_age [64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bresp_cycle <= -1;
      last_lookup_cycle <= -1;
      last_in_bresp_cycle <= 1'b0;
      last_in_free_cycle <= 1'b0;
      last_behind_reused <= 1'b0;
      last_at_close <= 1'b0;
      last_merged <= 1'b0;
      close_held_by_merge <= 1'b0;
      line_b_slot <= '0;
      for (int slot = 0; slot < 64; slot++) closed_age[slot] <= 0;
    end else begin
      if (bresp_valid && bresp_slot == 6'd0 && first_bresp_cycle < 0) first_bresp_cycle <= cycle;

      if (lookup_allocate && dut.u_hazard.check_line == LINE_B) line_b_slot <= lookup_pick_slot;

      if (lookup && lookup_tag == last_tag) begin
        last_lookup_cycle <= cycle;
        last_in_bresp_cycle <= bresp_valid && bresp_slot == lookup_hit_slot && lookup_hit;
        last_in_free_cycle <= free_valid && free_slot == lookup_hit_slot && lookup_hit;
        last_behind_reused <= lookup_allocate && lookup_hit
                           && dut.u_hazard.slot_state[lookup_hit_slot] == 3'd1
                           && dut.u_hazard.slot_predecessor[lookup_hit_slot] == lookup_pick_slot;
        last_at_close <= lookup_hit && close_want && open_head_slot == lookup_hit_slot;
        last_merged <= lookup_merge;
      end

      if (close_want && head_busy && open_head_slot == line_b_slot
          && dut.u_hazard.slot_line[open_head_slot] == LINE_B) begin
        close_held_by_merge <= 1'b1;
      end

      // no merge into the slot that closes in the same cycle
      if (lookup_merge && close_now && dut.u_hazard.stage_slot == open_head_slot) begin
        $error("cycle %0d: element merges into slot %0d as it closes", cycle, open_head_slot);
        check_errors++;
      end

      // no staged read of a slot with an element between lookup and staging write
      if (dut.u_rmw.engine_grant && dut.u_rmw.rmw_want) begin
        automatic logic [5:0] slot = dut.u_rmw.engine_slot;
        if ((dut.u_hazard.stage_load && dut.u_hazard.stage_slot == slot)
            || (dut.read_stage_valid && dut.read_stage_slot == slot)
            || (dut.merge_stage_valid && dut.merge_stage_slot == slot)
            || (dut.write_stage_valid && dut.write_stage_slot == slot)) begin
          $error("cycle %0d: staged words of slot %0d read while an element is on its way", cycle, slot);
          check_errors++;
        end
      end

      // a closed slot without a predecessor reads within a bounded time
      for (int slot = 0; slot < 64; slot++) begin
        if (dut.u_hazard.slot_state[slot] == 3'd2 && !dut.u_hazard.predecessor_valid[slot]) begin
          closed_age[slot] <= closed_age[slot] + 1;
          if (closed_age[slot] == 64) begin
            $error("cycle %0d: slot %0d released but not read for 64 cycles", cycle, slot);
            check_errors++;
          end
        end else begin
          closed_age[slot] <= 0;
        end
      end
    end
  end

  // retire tokens
  int tokens_back;
  int token_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_back <= 0;
    end else if (ret_out_valid) begin
      if (ret_out_tag != 6'(tokens_back) || ret_out_count != 5'd1 || ret_out_errors != 5'd0) begin
        $error("token %0d back as tag %0d count %0d errors %0d", tokens_back, ret_out_tag,
               ret_out_count, ret_out_errors);
        token_errors++;
      end
      tokens_back <= tokens_back + 1;
    end
  end

  // totals
  int points;
  int failures;
  int cache_error_total;
  int hits_case1;
  int hits_case2_bresp;
  int hits_case2_free;
  int hits_case3;
  int hits_case4_held;
  int hits_case4_merge;

  task automatic add(input int at, input logic [2:0] op, input logic [41:0] line,
                     input logic [2:0] word, input logic [63:0] operand);
    schedule.push_back('{at, op, line, word, operand});
  endtask

  // Runs the schedule from reset, returns the tokens and waits for the slice
  // to drain. Returns 0 on a hang.
  task automatic run_point(output bit finished);
    int count;
    int sent;

    count = schedule.size();
    last_tag = 6'(count - 1);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // key entry
    @(posedge clk);
    #0.1;
    key_valid = 1'b1;
    key_index = KEY_INDEX;
    key_data = {1'b1, KEY_TAG, 42'h3ff_ffff_ffff, 42'd0};
    @(posedge clk);
    #0.1 key_valid = 1'b0;

    // elements, one a group and one a message
    for (int index = 0; index < count; index++) begin
      while (cycle < schedule[index].at) begin
        @(posedge clk);
        #0.1;
      end
      el_group = 1'b1;
      el_last = 1'b1;
      el_tag = 6'(index);
      el_op = schedule[index].op;
      el_key = {KEY_TAG, KEY_INDEX};
      el_valid = 4'b0001;
      el_line = {126'd0, schedule[index].line};
      el_word = {9'd0, schedule[index].word};
      el_operand = {192'd0, schedule[index].operand};
      @(posedge clk);
      #0.1 el_group = 1'b0;
      el_valid = '0;
    end

    // one token a message, in tag order
    sent = 0;
    finished = 1'b0;
    for (int wait_cycle = 0; wait_cycle < TIMEOUT; wait_cycle++) begin
      if (sent < count) begin
        ret_in_valid = 1'b1;
        ret_in_tag = 6'(sent);
      end else begin
        ret_in_valid = 1'b0;
      end
      @(posedge clk);
      if (ret_in_valid && ret_in_ready) sent++;
      #0.1;
      if (tokens_back == count && cache_idle && dut.u_hazard.is_free == '1) begin
        finished = 1'b1;
        break;
      end
    end
    ret_in_valid = 1'b0;
    cache_error_total += cache_errors;
    schedule.delete();
  endtask

  task automatic judge(input string name, input int offset, input bit finished,
                       input logic [41:0] line, input int word, input logic [63:0] expected);
    logic [63:0] value;
    logic [511:0] data;
    data = cache.peek(line);
    value = data[64*word +: 64];
    if (!finished || value != expected) begin
      $display("FAIL %s offset %0d bresp %0d: line %h word %0d is %0d, expected %0d%s", name,
               offset, bresp_latency, line, word, value, expected, finished ? "" : " (watchdog)");
      failures++;
    end
  endtask

  task automatic setup_memory();
    cache.clear();
    cache.poke(LINE_A, 0, 64'd3);
    cache.poke(LINE_A, 1, 64'd3);
    cache.poke(LINE_B, 0, 64'd3);
    cache.poke(LINE_B, 1, 64'd3);
  endtask

  localparam int T = 20;

  // predecessor slot reused
  task automatic case1();
    bit finished;
    int b_three;
    int b_four;

    setup_memory();
    add(T, OP_ADD, LINE_A, 0, 1);
    add(T + 1, OP_ADD, LINE_A, 1, 1);
    add(T + 7, OP_ADD, LINE_A, 1, 1);
    run_point(finished);
    b_three = first_bresp_cycle;

    // The lookup holds its pick of a free slot until an allocation uses it, so
    // slot 0 is taken again only after slot 2 has gone to a line B element
    // placed just before the last add. Slot 0 can then be reused about three
    // cycles after the write response, so the min entry is placed later than
    // in the model trace to stay open across that cycle.
    for (int lead = 16; lead >= 12; lead -= 2) begin
      setup_memory();
      add(T, OP_ADD, LINE_A, 0, 1);
      add(T + 1, OP_ADD, LINE_A, 1, 1);
      add(T + 7, OP_ADD, LINE_A, 1, 1);
      add(b_three - lead, OP_MIN, LINE_A, 0, 2);
      run_point(finished);
      b_four = first_bresp_cycle;

      for (int offset = -6; offset <= 6; offset++) begin
        setup_memory();
        add(T, OP_ADD, LINE_A, 0, 1);
        add(T + 1, OP_ADD, LINE_A, 1, 1);
        add(T + 7, OP_ADD, LINE_A, 1, 1);
        add(b_three - lead, OP_MIN, LINE_A, 0, 2);
        add(b_four + offset - 1, OP_ADD, LINE_B, 0, 1);
        add(b_four + offset, OP_ADD, LINE_A, 0, 1);
        run_point(finished);
        points++;
        if (first_bresp_cycle != b_four) begin
          $display("FAIL case 1 offset %0d: write response moved from %0d to %0d", offset, b_four,
                   first_bresp_cycle);
          failures++;
        end
        if (last_behind_reused) hits_case1++;
        judge("case 1", offset, finished, LINE_A, 0, 64'd3);
        judge("case 1", offset, finished, LINE_A, 1, 64'd5);
        judge("case 1", offset, finished, LINE_B, 0, 64'd4);
      end
    end
  endtask

  // lookup in the cycle of the predecessor's write response
  task automatic case2();
    bit finished;
    int b;

    cache.clear();
    cache.poke(LINE_A, 0, 64'd10);
    add(T, OP_ADD, LINE_A, 0, 5);
    run_point(finished);
    b = first_bresp_cycle;

    for (int offset = -6; offset <= 0; offset++) begin
      cache.clear();
      cache.poke(LINE_A, 0, 64'd10);
      add(T, OP_ADD, LINE_A, 0, 5);
      add(b + offset, OP_ADD, LINE_A, 0, 3);
      run_point(finished);
      points++;
      if (last_in_bresp_cycle) hits_case2_bresp++;
      if (last_in_free_cycle) hits_case2_free++;
      judge("case 2", offset, finished, LINE_A, 0, 64'd18);
    end
  endtask

  // merge in the closing cycle
  task automatic case3();
    bit finished;

    for (int offset = -6; offset <= 6; offset++) begin
      setup_memory();
      add(T, OP_ADD, LINE_A, 0, 1);
      add(T + 1, OP_ADD, LINE_A, 1, 1);
      add(T + 4, OP_ADD, LINE_B, 0, 1);
      add(T + 18 + offset, OP_ADD, LINE_A, 0, 1);
      add(T + 20 + offset, OP_ADD, LINE_B, 0, 1);
      run_point(finished);
      points++;
      if (last_at_close) hits_case3++;
      judge("case 3", offset, finished, LINE_A, 0, 64'd5);
      judge("case 3", offset, finished, LINE_A, 1, 64'd4);
      judge("case 3", offset, finished, LINE_B, 0, 64'd5);
    end
  endtask

  // merged element waiting outside the read stage
  task automatic case4();
    bit finished;

    for (int offset = -6; offset <= 6; offset++) begin
      setup_memory();
      add(T, OP_ADD, LINE_A, 0, 1);
      add(T + 3, OP_ADD, LINE_B, 0, 1);
      add(T + 17 + offset, OP_MIN, LINE_A, 0, 2);
      add(T + 18 + offset, OP_MIN, LINE_A, 0, 2);
      add(T + 19 + offset, OP_ADD, LINE_B, 0, 1);
      run_point(finished);
      points++;
      if (close_held_by_merge) hits_case4_held++;
      if (last_merged) hits_case4_merge++;
      judge("case 4", offset, finished, LINE_A, 0, 64'd2);
      judge("case 4", offset, finished, LINE_B, 0, 64'd5);
    end
  endtask

  initial begin
    for (int latency = 1; latency <= 3; latency++) begin
      bresp_latency = latency;
      case1();
      case2();
      case3();
      case4();
    end

    $display("coincidences: case 1 reused slot behind open min %0d, case 2 lookup at bresp %0d and at release %0d, case 3 lookup at close %0d, case 4 close held by a merged element %0d, last element merged %0d",
             hits_case1, hits_case2_bresp, hits_case2_free, hits_case3, hits_case4_held, hits_case4_merge);
    if (hits_case1 == 0 || hits_case2_bresp == 0 || hits_case2_free == 0 || hits_case3 == 0
        || hits_case4_held == 0 || hits_case4_merge == 0) begin
      $display("FAIL a critical coincidence was never hit");
      failures++;
    end
    failures += check_errors + token_errors + cache_error_total;

    if (failures == 0) begin
      $display("MODEL CASES PASS %0d points", points);
    end else begin
      $display("MODEL CASES FAIL %0d points, %0d failures", points, failures);
    end
    $finish;
  end

endmodule
