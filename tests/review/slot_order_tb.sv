module slot_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_pkg::*;

  localparam logic [4:0] KEY_INDEX = 5'd3;
  localparam logic [7:0] KEY_TAG = 8'h5a;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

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
  logic         ar_hold = 1'b0;
  logic         rd_valid = 1'b0;
  logic [5:0]   rd_slot = '0;
  logic [511:0] rd_data = '0;
  logic         rd_credit;
  logic         wr_out_valid;
  logic [41:0]  wr_out_line;
  logic [8:0]   wr_out_id;
  logic [7:0]   wr_out_strb;
  logic [511:0] wr_out_data;
  logic         wr_hold = 1'b0;
  logic         bresp_valid = 1'b0;
  logic [5:0]   bresp_slot = '0;
  logic         ret_in_valid = 1'b0;
  logic         ret_in_ready;
  logic [5:0]   ret_in_tag = '0;
  logic [4:0]   ret_in_count = '0;
  logic         ret_out_valid;
  logic [5:0]   ret_out_tag;
  logic [4:0]   ret_out_count;
  logic [4:0]   ret_out_errors;
  logic         bist_done;
  logic         bist_sout;
  logic [7:0]   scan_out;
  logic [2:0]   slice_id = 3'd4;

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
    .ar_hold        (ar_hold),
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
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid),
    .ret_in_ready   (ret_in_ready),
    .ret_in_tag     (ret_in_tag),
    .ret_in_count   (ret_in_count),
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
    .slice_id       (slice_id),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int cycle = 0;

  always @(posedge clk)
    cycle <= rst_n ? cycle + 1 : 0;

  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // line cache: fixed read latency, at most one beat every beat_gap cycles,
  // two read credits, writes taken while wr_hold is low
  int read_latency = 6;
  int beat_gap = 3;
  int bresp_latency = 4;

  typedef struct {
    int          due;
    logic [41:0] line;
    logic [5:0]  slot;
  } access_t;

  logic [511:0] memory [logic [41:0]];
  access_t      reads [$];
  access_t      responses [$];
  int           busy [logic [41:0]];
  int           read_credits;
  int           last_beat;
  int           writes_seen [logic [41:0]];

  function automatic logic [511:0] peek(logic [41:0] line);
    logic [511:0] data;
    if (memory.exists(line))
      return memory[line];
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = {22'h0, line} * 64'd8 + 64'(word);
    return data;
  endfunction

  // read order, for the order checks
  logic [41:0] read_order [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      responses.delete();
      busy.delete();
      read_credits = 2;
      last_beat = -100;
      rd_valid <= 1'b0;
      bresp_valid <= 1'b0;
    end else begin
      read_credits += int'(rd_credit);
      if (ar_out_valid && !ar_hold) begin
        if (ar_out_id[8:6] != slice_id)
          fail($sformatf("read id %h names another slice", ar_out_id));
        if (busy.exists(ar_out_line))
          fail($sformatf("read of line %h meets an outstanding access of it", ar_out_line));
        busy[ar_out_line] = 1;
        reads.push_back('{cycle + read_latency, ar_out_line, ar_out_id[5:0]});
        read_order.push_back(ar_out_line);
      end
      if (wr_out_valid && !wr_hold) begin
        logic [511:0] data;
        if (wr_out_id[8:6] != slice_id)
          fail($sformatf("write id %h names another slice", wr_out_id));
        if (busy.exists(wr_out_line))
          fail($sformatf("write of line %h meets an outstanding access of it", wr_out_line));
        busy[wr_out_line] = 1;
        data = peek(wr_out_line);
        for (int word = 0; word < 8; word++)
          if (wr_out_strb[word])
            data[64*word +: 64] = wr_out_data[64*word +: 64];
        memory[wr_out_line] = data;
        writes_seen[wr_out_line] = writes_seen.exists(wr_out_line) ? writes_seen[wr_out_line] + 1 : 1;
        responses.push_back('{cycle + bresp_latency, wr_out_line, wr_out_id[5:0]});
      end

      rd_valid <= 1'b0;
      if (reads.size() != 0 && reads[0].due <= cycle && read_credits > 0 && cycle - last_beat >= beat_gap) begin
        access_t read;
        read = reads.pop_front();
        rd_valid <= 1'b1;
        rd_slot <= read.slot;
        rd_data <= peek(read.line);
        busy.delete(read.line);
        read_credits--;
        last_beat = cycle;
      end

      bresp_valid <= 1'b0;
      if (responses.size() != 0 && responses[0].due <= cycle) begin
        access_t response;
        response = responses.pop_front();
        bresp_valid <= 1'b1;
        bresp_slot <= response.slot;
        busy.delete(response.line);
      end
    end
  end

  // element credits, as the distribution keeps them
  int credits;

  always @(posedge clk) begin
    if (!rst_n)
      credits = 32;
    else
      credits += int'(el_credit);
  end

  // expected memory contents
  logic [63:0] expected [logic [44:0]];
  int          elements_of [64];

  task automatic send_group(input logic [5:0] tag, input bit last, input logic [41:0] lines [$],
                            input int words [$], input logic [63:0] operands [$]);
    while (credits < lines.size()) begin
      @(posedge clk);
      #0.1;
    end
    credits -= lines.size();
    el_group = 1'b1;
    el_last = last;
    el_tag = tag;
    el_op = OP_ADD;
    el_key = {KEY_TAG, KEY_INDEX};
    el_valid = '0;
    for (int lane = 0; lane < lines.size(); lane++) begin
      logic [44:0] key;
      el_valid[lane] = 1'b1;
      el_line[42*lane +: 42] = lines[lane];
      el_word[3*lane +: 3] = 3'(words[lane]);
      el_operand[64*lane +: 64] = operands[lane];
      key = {lines[lane], 3'(words[lane])};
      if (!expected.exists(key)) begin
        logic [511:0] data;
        data = peek(lines[lane]);
        expected[key] = data[64*words[lane] +: 64];
      end
      expected[key] += operands[lane];
      elements_of[tag]++;
    end
    @(posedge clk);
    #0.1;
    el_group = 1'b0;
    el_valid = '0;
  endtask

  // one message of one element
  task automatic send_one(input logic [5:0] tag, input logic [41:0] line, input logic [63:0] operand);
    logic [41:0] lines [$];
    int words [$];
    logic [63:0] operands [$];
    lines = '{line};
    words = '{0};
    operands = '{operand};
    send_group(tag, 1'b1, lines, words, operands);
  endtask

  int tokens_back;
  int token_errors;
  logic [5:0] token_expect [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      tokens_back <= 0;
    end else if (ret_out_valid) begin
      if (token_expect.size() == 0) begin
        fail($sformatf("token %0d came back unsent", ret_out_tag));
      end else begin
        automatic logic [5:0] tag = token_expect.pop_front();
        if (ret_out_tag != tag || ret_out_count != 5'(elements_of[tag]) || ret_out_errors != 0)
          fail($sformatf("token back as tag %0d count %0d errors %0d, expected tag %0d count %0d",
                         ret_out_tag, ret_out_count, ret_out_errors, tag, elements_of[tag]));
        elements_of[tag] = 0;
      end
      tokens_back <= tokens_back + 1;
    end
  end

  task automatic send_token(input logic [5:0] tag);
    ret_in_valid = 1'b1;
    ret_in_tag = tag;
    token_expect.push_back(tag);
    while (!ret_in_ready) begin
      @(posedge clk);
      #0.1;
    end
    @(posedge clk);
    #0.1;
    ret_in_valid = 1'b0;
  endtask

  task automatic start(input logic [2:0] id);
    slice_id = id;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    key_valid = 1'b1;
    key_index = KEY_INDEX;
    key_data = {1'b1, KEY_TAG, 42'h3ff_ffff_ffff, 42'd0};
    @(posedge clk);
    #0.1 key_valid = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(dut.u_hazard.is_free == '1 && reads.size() == 0 && responses.size() == 0
                               && token_expect.size() == 0)) begin
      step(1);
      waited++;
    end
    if (dut.u_hazard.is_free != '1)
      fail($sformatf("%0d slots still held after %0d cycles", 64 - $countones(dut.u_hazard.is_free), limit));
    if (token_expect.size() != 0)
      fail($sformatf("%0d tokens did not come back", token_expect.size()));
  endtask

  task automatic check_memory();
    int wrong;
    wrong = 0;
    foreach (expected[key]) begin
      logic [511:0] data;
      data = peek(key[44:3]);
      if (data[64*key[2:0] +: 64] != expected[key]) begin
        wrong++;
        fail($sformatf("line %h word %0d is %h, expected %h", key[44:3], key[2:0], data[64*key[2:0] +: 64],
                       expected[key]));
      end
    end
    foreach (expected[key])
      if (!writes_seen.exists(key[44:3]) || writes_seen[key[44:3]] != 1) begin
        wrong++;
        fail($sformatf("line %h written %0d times", key[44:3], writes_seen.exists(key[44:3]) ? writes_seen[key[44:3]] : 0));
      end
    $display("memory: %0d words checked, %0d wrong", expected.size(), wrong);
  endtask

  // engine views
  wire       grant = dut.u_rmw.engine_grant;
  wire       park_capture = dut.u_rmw.park_capture;
  wire       direct_grant = dut.u_rmw.direct_grant;
  wire       write_issue = dut.u_rmw.write_issue;
  wire       park_take = dut.u_rmw.park_take;
  wire       park_ready = dut.u_rmw.park_ready;
  wire       rmw_done = dut.u_rmw.rmw_done;
  wire       rmw_direct = dut.u_rmw.rmw_direct;
  wire [5:0] rmw_slot = dut.u_rmw.rmw_slot;
  wire [5:0] park_slot = dut.u_rmw.park_slot;

  // Occupancy of the write register as the bench sees it: taken by a
  // read-out's capture or a direct grant, given up as it enters the chain.
  bit write_owned;
  int parked_at [64];
  int parked_longest;
  int parked_total;
  int release_at = -1;
  int direct_after_park;
  int direct_while_ready;
  int contended;
  bit parked_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_owned = 1'b0;
      parked_longest = 0;
      parked_total = 0;
      direct_after_park = 0;
      direct_while_ready = 0;
      contended = 0;
      parked_last = 1'b0;
      foreach (parked_at[slot])
        parked_at[slot] = -1;
    end else begin
      if ((park_capture || direct_grant) && write_owned && !write_issue)
        fail("write register loaded while it still holds a line that has not entered the chain");
      if (direct_grant && park_ready)
        direct_while_ready++;
      if (park_ready && write_issue && dut.u_rmw.buffer_valid && dut.u_rmw.phase == 1'b0)
        contended++;
      if (direct_grant && parked_last)
        direct_after_park++;
      if (write_issue)
        write_owned = 1'b0;
      if (park_capture || direct_grant)
        write_owned = 1'b1;
      parked_last = rmw_done && !rmw_direct;
      if (rmw_done && !rmw_direct) begin
        parked_at[rmw_slot] = cycle;
        parked_total++;
      end
      if (park_take) begin
        if (parked_at[park_slot] < 0)
          fail($sformatf("slot %0d read out but never parked", park_slot));
        else if (release_at >= 0 && cycle - max(parked_at[park_slot], release_at) > parked_longest)
          parked_longest = cycle - max(parked_at[park_slot], release_at);
        parked_at[park_slot] = -1;
      end
    end
  end

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  function automatic int max(int a, int b);
    return (a > b) ? a : b;
  endfunction

  logic [41:0] line_base = 42'h12_3456_0000;

  function automatic logic [41:0] next_line();
    line_base += 42'd8;
    return line_base;
  endfunction

  // Write back-pressure parks results while read data keeps arriving at one
  // beat in three cycles. Once writes go again every parked slot must be read
  // out ahead of further results, and within a few cycles each.
  task automatic case_park_starve();
    int parked_then;
    int bound;
    start(3'd4);
    wr_hold = 1'b1;
    fork
      begin
        for (int tag = 0; tag < 60; tag++)
          send_one(6'(tag), next_line(), 64'(tag + 1));
      end
      begin
        while ($countones(dut.u_hazard.is_parked) < 10)
          step(1);
        wr_hold = 1'b0;
        release_at = cycle;
        parked_then = $countones(dut.u_hazard.is_parked);
      end
    join
    for (int tag = 0; tag < 60; tag++)
      send_token(6'(tag));
    drain(4000);
    bound = 4 * parked_then + 16;
    $display("FIGURE park_starve parked %0d at release, %0d results parked in all, %0d cycles with a read-out and a new beat both waiting as the write register entered the chain, longest wait for read-out after release %0d cycles (bound %0d), direct results while a parked slot was ready %0d",
             parked_then, parked_total, contended, parked_longest, bound, direct_while_ready);
    if (contended == 0)
      fail("a read-out never met a new beat as the write register entered the chain, so the case was not made");
    if (direct_while_ready != 0)
      fail($sformatf("%0d results went straight to the write register while a parked slot was ready", direct_while_ready));
    if (parked_longest > bound)
      fail($sformatf("a parked slot waited %0d cycles for its read-out after writes resumed, more than %0d",
                     parked_longest, bound));
    foreach (parked_at[slot])
      if (parked_at[slot] >= 0)
        fail($sformatf("slot %0d parked at cycle %0d and never read out", slot, parked_at[slot]));
    check_memory();
  endtask

  // A slot parks as the write register empties, with the next beat waiting:
  // the next result is granted before the park pick names the parked slot.
  // Swept over the cycle in which writes resume.
  task automatic case_park_overwrite();
    int hits;
    hits = 0;
    for (int offset = 0; offset < 24; offset++) begin
      expected.delete();
      memory.delete();
      writes_seen.delete();
      start(3'd4);
      wr_hold = 1'b1;
      fork
        begin
          for (int tag = 0; tag < 24; tag++)
            send_one(6'(tag), next_line(), 64'(tag + 1));
        end
        begin
          while (!(direct_grant || dut.u_rmw.write_full))
            step(1);
          step(offset);
          wr_hold = 1'b0;
        end
      join
      for (int tag = 0; tag < 24; tag++)
        send_token(6'(tag));
      drain(3000);
      hits += direct_after_park;
      check_memory();
      if (failures != 0)
        break;
    end
    $display("FIGURE park_overwrite %0d direct grants in the cycle after a slot parked, over 24 release offsets", hits);
    if (hits == 0)
      fail("no direct grant followed a park in the next cycle, so the case was not made");
  endtask

  // The token of tag 0 has passed and the tag is reused by a later message
  // while the tokens of tags 1 to 20 are still upstream. Reads must go in
  // message order.
  task automatic case_tag_wrap();
    logic [41:0] lines [$];
    int words [$];
    logic [63:0] operands [$];
    int sequence_of [logic [41:0]];
    int inversions;
    int first_young;
    int old_after;

    start(3'd5);
    send_one(6'd0, next_line(), 64'd1);
    step(60);
    send_token(6'd0);
    step(10);
    if (dut.query_tag != 6'd0)
      fail($sformatf("query tag %0d after token 0", dut.query_tag));

    ar_hold = 1'b1;
    for (int tag = 1; tag <= 20; tag++) begin
      logic [41:0] line;
      line = next_line();
      sequence_of[line] = tag;
      send_one(6'(tag), line, 64'(tag));
    end
    // message 64 takes tag 0 again, eight lines in two groups
    for (int group = 0; group < 2; group++) begin
      lines.delete();
      words.delete();
      operands.delete();
      for (int lane = 0; lane < 4; lane++) begin
        lines.push_back(next_line());
        words.push_back(lane);
        operands.push_back(64'(100 + 4 * group + lane));
        sequence_of[lines[lane]] = 64;
      end
      send_group(6'd0, group == 1, lines, words, operands);
    end
    step(60);
    read_order.delete();
    ar_hold = 1'b0;
    step(400);

    inversions = 0;
    first_young = -1;
    old_after = 0;
    foreach (read_order[index]) begin
      if (sequence_of[read_order[index]] == 64 && first_young < 0)
        first_young = index;
      if (sequence_of[read_order[index]] != 64 && first_young >= 0)
        old_after++;
      for (int later = index + 1; later < read_order.size(); later++)
        if (sequence_of[read_order[later]] < sequence_of[read_order[index]])
          inversions++;
    end
    $display("FIGURE tag_wrap %0d reads, first read of message 64 is read %0d, %0d reads of messages 1 to 20 after it, %0d pairs out of message order",
             read_order.size(), first_young, old_after, inversions);
    if (read_order.size() != 28)
      fail($sformatf("%0d reads seen, expected 28", read_order.size()));
    if (inversions != 0)
      fail($sformatf("reads out of message order: %0d reads of messages 1 to 20 come after the first read of message 64",
                     old_after));

    for (int tag = 1; tag <= 20; tag++)
      send_token(6'(tag));
    send_token(6'd0);
    drain(3000);
    check_memory();
  endtask

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "tag_wrap";
    case (case_name)
      "park_starve":    case_park_starve();
      "park_overwrite": case_park_overwrite();
      "tag_wrap":       case_tag_wrap();
      default:          fail($sformatf("no case named %s", case_name));
    endcase
    if (failures == 0)
      $display("CASE PASS %s", case_name);
    else
      $display("CASE FAIL %s: %0d failures", case_name, failures);
    $finish;
  end

  initial begin
    #400_000;
    fail("watchdog");
    $display("CASE FAIL %s: watchdog", case_name);
    $finish;
  end

endmodule
