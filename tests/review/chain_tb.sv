`define SLICE_PROBES(n) \
  assign ar_issue[n] = dut.u_slice_``n``.u_rmw.ar_issue; \
  assign ar_waiting[n] = dut.u_slice_``n``.u_rmw.ar_ready && (dut.u_slice_``n``.u_rmw.reading_count < 5'd16); \
  assign head_pop[n] = dut.u_slice_``n``.head_pop; \
  assign merged[n] = dut.u_slice_``n``.u_staging.write_stage_valid;

module chain_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] KEY_TAG = 8'h3C;
  localparam int READ_GAP = 3;

  // chain positions, u_slice_5 first and u_slice_4 next to the port
  localparam int SLICE_AT [8] = '{5, 0, 6, 1, 7, 2, 3, 4};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic         msg_valid;
  logic         msg_ready;
  logic         msg_first;
  logic [511:0] msg_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [15:0]  cpl_msg_id;
  logic [1:0]   cpl_status;
  logic [4:0]   cpl_errors;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:6]  axi_araddr;
  logic [8:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [8:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:6]  axi_awaddr;
  logic [8:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [8:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [63:0]  scan_in = '0;
  logic [63:0]  scan_out;

  amo_top dut (.*);

  msg_driver u_source (
    .clk, .rst_n, .msg_valid, .msg_ready, .msg_first, .msg_data
  );

  axi_responder u_memory (
    .clk, .rst_n,
    .axi_arvalid, .axi_arready, .axi_araddr, .axi_arid,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_awid,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp
  );

  reg_host u_host (
    .reg_clk, .reg_rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  initial forever #0.625 clk = ~clk;
  initial forever #5.0 reg_clk = ~reg_clk;

  // probes
  logic [7:0] ar_issue;
  logic [7:0] ar_waiting;
  logic [7:0] head_pop;
  logic [7:0] merged;
  logic [3:0] chain_count;

  `SLICE_PROBES(0)
  `SLICE_PROBES(1)
  `SLICE_PROBES(2)
  `SLICE_PROBES(3)
  `SLICE_PROBES(4)
  `SLICE_PROBES(5)
  `SLICE_PROBES(6)
  `SLICE_PROBES(7)

  assign chain_count = dut.u_slice_5.u_rmw.ar_time;

  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s", text);
  endfunction

  // counters, every cycle after reset
  longint unsigned cycle = 0;
  longint unsigned write_cycles [$];
  longint unsigned reads [8];
  longint unsigned group_cycles [$];
  longint unsigned beat_cycles [$];
  longint unsigned pop_cycles [8][$];
  longint unsigned merge_cycles [8][$];
  longint unsigned stream_held = 0;
  int unsigned completions = 0;
  int unsigned wait_now [8];
  int unsigned wait_longest [8];
  longint unsigned waiting_cycles [8];
  longint unsigned measured_cycles = 0;
  bit measuring = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (axi_awvalid && axi_awready)
        write_cycles.push_back(cycle);
      if (dut.el_group)
        group_cycles.push_back(cycle);
      if (msg_valid && msg_ready)
        beat_cycles.push_back(cycle);
      if (msg_valid && !msg_ready)
        stream_held++;
      if (cpl_valid && cpl_ready)
        completions++;
      if (measuring)
        measured_cycles++;
      for (int slice = 0; slice < 8; slice++) begin
        if (measuring && ar_waiting[slice])
          waiting_cycles[slice]++;
        if (ar_issue[slice])
          reads[slice]++;
        if (head_pop[slice])
          pop_cycles[slice].push_back(cycle);
        if (merged[slice])
          merge_cycles[slice].push_back(cycle);
        // a read that waits for the chain: a released slot and room to read
        if (ar_issue[slice] || !ar_waiting[slice] || !measuring) begin
          wait_now[slice] = 0;
        end else if (!dut.ar_hold) begin
          wait_now[slice]++;
          if (wait_now[slice] > wait_longest[slice])
            wait_longest[slice] = wait_now[slice];
        end
      end
    end
  end

  // traffic
  function automatic logic [2:0] slice_of(logic [41:0] line);
    logic [2:0] result;
    result = '0;
    for (int group = 0; group < 14; group++)
      result ^= line[3*group +: 3];
    return result;
  endfunction

  function automatic logic [41:0] line_in_slice(logic [41:0] line, logic [2:0] slice);
    return {line[41:3], line[2:0] ^ slice_of(line) ^ slice};
  endfunction

  logic [63:0] random_state = 64'h6A09_E667_F3BC_C909;

  function automatic logic [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // fresh lines never repeat, so every line is read exactly once per use
  logic [41:0] fresh_line = 42'h100_0000_0000;

  function automatic logic [41:0] new_line(int slice);
    fresh_line += 42'd8;
    if (slice < 0)
      return fresh_line ^ 42'(random64() & 64'h7);
    return line_in_slice(fresh_line, 3'(slice));
  endfunction

  // expected sum added to each word, checked against memory at the end
  logic [63:0] added [logic [44:0]];
  logic [63:0] initial_value [logic [44:0]];
  int unsigned sent = 0;

  // An add message of up to 16 elements. Beats: header, addresses, operands.
  function automatic void send(logic [41:0] lines [$], int words [$]);
    logic [511:0] beat;
    logic [63:0]  operands [16];
    int count;
    int groups;
    count = lines.size();
    groups = (count + 7) / 8;
    for (int index = 0; index < count; index++) begin
      logic [44:0] key;
      key = {lines[index], 3'(words[index])};
      operands[index] = random64() >> 8;
      if (!initial_value.exists(key)) begin
        initial_value[key] = u_memory.peek(lines[index], words[index]);
        added[key] = '0;
      end
      added[key] += operands[index];
    end
    beat = '0;
    beat[47:0] = {16'(sent), 11'h0, KEY_TAG, 5'd0, 4'(count - 1), 4'd0};
    u_source.push(1'b1, beat);
    for (int group = 0; group < groups; group++) begin
      beat = '0;
      for (int lane = 0; lane < 8 && 8 * group + lane < count; lane++)
        beat[64*lane +: 64] = {16'h0, lines[8*group + lane], 3'(words[8*group + lane]), 3'b000};
      u_source.push(1'b0, beat);
    end
    for (int group = 0; group < groups; group++) begin
      beat = '0;
      for (int lane = 0; lane < 8 && 8 * group + lane < count; lane++)
        beat[64*lane +: 64] = operands[8*group + lane];
      u_source.push(1'b0, beat);
    end
    sent++;
  endfunction

  function automatic int beats_of(int count);
    return 1 + 2 * ((count + 7) / 8);
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((completions < sent || u_memory.outstanding() != 0 || u_source.pending() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (completions < sent)
      fail($sformatf("%0d of %0d messages completed after %0d cycles", completions, sent, limit));
    repeat (20) @(posedge clk);
  endtask

  task automatic check_memory();
    int wrong;
    wrong = 0;
    foreach (added[key]) begin
      logic [63:0] value;
      value = u_memory.peek(key[44:3], int'(key[2:0]));
      if (value != initial_value[key] + added[key]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("line %h word %0d is %h, expected %h", key[44:3], key[2:0], value,
                         initial_value[key] + added[key]));
      end
    end
    $display("memory: %0d words checked, %0d wrong", added.size(), wrong);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit acked;
    u_host.access(1'b1, address, value, ignored, acked);
    if (!acked)
      fail($sformatf("register write to 0x%02h not acknowledged", address));
  endtask

  task automatic start_up();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    reg_write(8'h20, 32'h0);
    reg_write(8'h24, 32'h0);
    reg_write(8'h28, 32'hFFFF_FFFF);
    reg_write(8'h2C, 32'h3FF);
    reg_write(8'h30, {23'h0, 1'b1, KEY_TAG});
    reg_write(8'h34, 32'h0);
    repeat (50) @(posedge clk);
    u_memory.r_latency_min = 6;
    u_memory.r_latency_max = 6;
    u_memory.b_latency_min = 6;
    u_memory.b_latency_max = 6;
  endtask

  function automatic int per_kcycle(longint unsigned events, longint unsigned cycles);
    return (cycles == 0) ? 0 : int'((events * 1000) / cycles);
  endfunction

  // line writes per 1,000 cycles over the middle half of the writes since
  // index first
  function automatic int write_rate(int first);
    int count;
    int low;
    int high;
    count = write_cycles.size() - first;
    low = first + count / 4;
    high = first + count - count / 4 - 1;
    if (high <= low)
      return 0;
    return per_kcycle(high - low, write_cycles[high] - write_cycles[low]);
  endfunction

  // Every element on a line of its own, all lines in one slice: the rate is
  // bounded by the slice's read gap alone, wherever the slice sits.
  task automatic busy_slice(input int slice, input int messages, input int elements, output int rate);
    int first;
    logic [41:0] lines [$];
    int words [$];
    first = write_cycles.size();
    for (int message = 0; message < messages; message++) begin
      lines.delete();
      words.delete();
      for (int element = 0; element < elements; element++) begin
        lines.push_back(new_line(slice));
        words.push_back(element % 8);
      end
      while (u_source.pending() > 20)
        @(posedge clk);
      send(lines, words);
    end
    drain(40000);
    rate = write_rate(first);
  endtask

  // The same traffic at each chain position. A slice's peak should not
  // depend on where it sits, so each position must reach 90% of the best.
  task automatic case_busy_slice();
    int rates [8];
    int best;
    int first_position;
    int elements;
    int lines;
    int latency;
    if (!$value$plusargs("first=%d", first_position))
      first_position = 0;
    // the message size and the line cache's latencies of the sweep column
    if (!$value$plusargs("elements=%d", elements))
      elements = 16;
    if (!$value$plusargs("lines=%d", lines))
      lines = 640;
    if ($value$plusargs("read_latency=%d", latency)) begin
      u_memory.r_latency_min = latency;
      u_memory.r_latency_max = latency;
    end
    if ($value$plusargs("write_latency=%d", latency)) begin
      u_memory.b_latency_min = latency;
      u_memory.b_latency_max = latency;
    end
    best = 0;
    for (int position = first_position; position < 8; position++) begin
      int slice;
      slice = SLICE_AT[position];
      busy_slice(slice, lines / elements, elements, rates[slice]);
      $display("FIGURE busy_slice position %0d u_slice_%0d lines_per_kcycle %0d (one line in READ_GAP cycles is %0d)",
               position, slice, rates[slice], 1000 / READ_GAP);
      if (rates[slice] > best)
        best = rates[slice];
    end
    for (int position = first_position; position < 8; position++)
      if (rates[SLICE_AT[position]] * 10 < best * 9)
        fail($sformatf("u_slice_%0d at position %0d retires %0d lines per 1,000 cycles, below 90%% of the best position's %0d",
                       SLICE_AT[position], position, rates[SLICE_AT[position]], best));
    check_memory();
  endtask

  // Uniform random lines at the stream's full rate, swept over the line
  // cache's read latency.
  task automatic case_uniform();
    int latencies [$];
    int worst;
    int worst_latency;
    int messages;
    if (!$value$plusargs("messages=%d", messages))
      messages = 300;
    for (int latency = 2; latency <= 32; latency++)
      latencies.push_back(latency);
    worst = 1000;
    foreach (latencies[index]) begin
      int first;
      int rate;
      longint unsigned start;
      logic [41:0] lines [$];
      int words [$];
      u_memory.r_latency_min = latencies[index];
      u_memory.r_latency_max = latencies[index];
      first = write_cycles.size();
      start = cycle;
      wait_longest = '{default: 0};
      waiting_cycles = '{default: 0};
      measured_cycles = 0;
      measuring = 1'b1;
      for (int message = 0; message < messages; message++) begin
        lines.delete();
        words.delete();
        for (int element = 0; element < 16; element++) begin
          lines.push_back(new_line(-1));
          words.push_back(int'(random64() % 8));
        end
        while (u_source.pending() > 20)
          @(posedge clk);
        send(lines, words);
      end
      drain(40000);
      measuring = 1'b0;
      rate = write_rate(first);
      $display("FIGURE uniform read_latency %0d lines_per_kcycle %0d cycles %0d, by position: longest read wait %0d %0d %0d %0d %0d %0d %0d %0d, percent of cycles with a read waiting %0d %0d %0d %0d %0d %0d %0d %0d",
               latencies[index], rate, cycle - start, wait_longest[5], wait_longest[0], wait_longest[6],
               wait_longest[1], wait_longest[7], wait_longest[2], wait_longest[3], wait_longest[4],
               per_kcycle(waiting_cycles[5], measured_cycles) / 10, per_kcycle(waiting_cycles[0], measured_cycles) / 10,
               per_kcycle(waiting_cycles[6], measured_cycles) / 10, per_kcycle(waiting_cycles[1], measured_cycles) / 10,
               per_kcycle(waiting_cycles[7], measured_cycles) / 10, per_kcycle(waiting_cycles[2], measured_cycles) / 10,
               per_kcycle(waiting_cycles[3], measured_cycles) / 10, per_kcycle(waiting_cycles[4], measured_cycles) / 10);
      if (rate < worst) begin
        worst = rate;
        worst_latency = latencies[index];
      end
    end
    $display("FIGURE uniform worst lines_per_kcycle %0d at read latency %0d", worst, worst_latency);
    if (worst < 980)
      fail($sformatf("uniform traffic gives %0d line writes per 1,000 cycles at read latency %0d, below 980",
                     worst, worst_latency));
    check_memory();
  endtask

  // Lone lines into u_slice_5 and u_slice_0 timed to take the waves that
  // u_slice_4 owns, with a backlog in the five slices between.
  int lone_phase [2] = '{0, 0};
  int lone_target [2] = '{0, 9};
  int lone_hits [2] = '{0, 0};
  int lone_reads [2] = '{0, 0};

  always @(posedge clk) begin
    if (rst_n && measuring) begin
      if (ar_issue[5]) begin
        lone_reads[0]++;
        if (int'(chain_count) == lone_target[0])
          lone_hits[0]++;
        lone_phase[0] = (lone_phase[0] + lone_target[0] - int'(chain_count) + 32) % 16;
      end
      if (ar_issue[0]) begin
        lone_reads[1]++;
        if (int'(chain_count) == lone_target[1])
          lone_hits[1]++;
        lone_phase[1] = (lone_phase[1] + lone_target[1] - int'(chain_count) + 32) % 16;
      end
    end
  end

  task automatic case_starve();
    int periods;
    int backlog_size;
    int own_lines;
    logic [41:0] lines [$];
    int words [$];
    int backlog_slices [5] = '{6, 1, 7, 2, 3};
    int next_backlog;
    longint unsigned reads_before [8];
    longint unsigned held_before;
    longint unsigned start;
    int limit;

    if (!$value$plusargs("periods=%d", periods))
      periods = 100;
    if (!$value$plusargs("backlog=%d", backlog_size))
      backlog_size = 7;
    if (!$value$plusargs("own=%d", own_lines))
      own_lines = 1;

    measuring = 1'b1;
    reads_before = reads;
    held_before = stream_held;
    start = cycle;
    next_backlog = 0;
    @(posedge clk);
    #0.1;

    // Each period: a lone line for u_slice_5, then a backlog message, a lone
    // line for u_slice_0, then another backlog message. Four messages keep
    // the parser's two address buffers in the same turn every period.
    for (int period = 0; period < periods; period++) begin
      bit lone_sent [2];
      bit backlog_sent [2];
      lone_sent = '{1'b0, 1'b0};
      backlog_sent = '{1'b0, 1'b0};
      for (int step = 0; step < 16; step++) begin
        for (int lone = 0; lone < 2; lone++) begin
          if (!lone_sent[lone] && int'(chain_count) == lone_phase[lone]) begin
            lines.delete();
            words.delete();
            lines.push_back(new_line(lone == 0 ? 5 : 0));
            words.push_back(0);
            send(lines, words);
            lone_sent[lone] = 1'b1;
          end
          if (lone_sent[lone] && !backlog_sent[lone] && int'(chain_count) == (lone_phase[lone] + 3) % 16) begin
            lines.delete();
            words.delete();
            for (int element = 0; element < backlog_size; element++) begin
              lines.push_back(new_line(backlog_slices[next_backlog]));
              words.push_back(0);
              next_backlog = (next_backlog + 1) % 5;
            end
            for (int element = 0; element < own_lines; element++) begin
              lines.push_back(new_line(4));
              words.push_back(0);
            end
            send(lines, words);
            backlog_sent[lone] = 1'b1;
          end
        end
        @(posedge clk);
        #0.1;
      end
    end
    measuring = 1'b0;

    $display("FIGURE starve cycles %0d stream_held %0d", cycle - start, stream_held - held_before);
    $display("FIGURE starve lone reads in the owned wave: u_slice_5 %0d of %0d, u_slice_0 %0d of %0d",
             lone_hits[0], lone_reads[0], lone_hits[1], lone_reads[1]);
    for (int position = 0; position < 8; position++) begin
      int slice;
      slice = SLICE_AT[position];
      $display("FIGURE starve position %0d u_slice_%0d reads %0d longest_wait %0d", position, slice,
               reads[slice] - reads_before[slice], wait_longest[slice]);
    end

    // Two own waves in sixteen, one of which may be lost to a grant or a
    // read-out, and the allowance refilling: three frames is generous.
    limit = 48;
    for (int slice = 0; slice < 8; slice++)
      if (wait_longest[slice] > limit)
        fail($sformatf("u_slice_%0d waited %0d cycles with a read ready and the chain moving, more than %0d",
                       slice, wait_longest[slice], limit));
    drain(40000);
    check_memory();
  endtask

  // Merge cycle of each element counted as the Specification's pipeline
  // table counts it, from the issue, from the release by the ingress queue,
  // and from the stream beat that carried its operand. Element j of the
  // burst must merge by cycle 7 + j after the burst's first issue.
  task automatic burst(input string name, input int slice, input logic [41:0] lines [$], input int words [$],
                       input int messages, output int worst_issue);
    int groups_before;
    int beats_before;
    int pops_before;
    int merges_before;
    int count;
    int worst_pop;
    int worst_beat;
    count = lines.size();
    groups_before = group_cycles.size();
    beats_before = beat_cycles.size();
    pops_before = pop_cycles[slice].size();
    merges_before = merge_cycles[slice].size();
    for (int message = 0; message < messages; message++)
      send(lines, words);
    drain(4000);
    worst_issue = 0;
    worst_pop = 0;
    worst_beat = 0;
    if (merge_cycles[slice].size() - merges_before != messages * count) begin
      fail($sformatf("%s: %0d merges seen, expected %0d", name, merge_cycles[slice].size() - merges_before,
                     messages * count));
      return;
    end
    for (int message = 0; message < messages; message++)
      for (int element = 0; element < count; element++) begin
        int index;
        longint unsigned issue;
        longint unsigned merge;
        longint unsigned pop;
        longint unsigned beat;
        int from_issue;
        index = message * count + element;
        issue = group_cycles[groups_before + message * ((count + 3) / 4) + element / 4];
        merge = merge_cycles[slice][merges_before + index];
        pop = pop_cycles[slice][pops_before + index];
        beat = beat_cycles[beats_before + message * beats_of(count) + 1 + (count + 7) / 8 + element / 8];
        from_issue = int'(merge - issue) + 1;
        if (int'(merge - group_cycles[groups_before]) + 1 > 7 + index)
          fail($sformatf("%s: element %0d of the burst merged at cycle %0d after the burst's first issue, later than 7 + %0d",
                         name, index, int'(merge - group_cycles[groups_before]) + 1, index));
        if (from_issue > worst_issue)
          worst_issue = from_issue;
        if (int'(merge - pop) > worst_pop)
          worst_pop = int'(merge - pop);
        if (int'(merge - beat) > worst_beat)
          worst_beat = int'(merge - beat);
        $display("- %s message %0d element %0d: from issue %0d, from queue release %0d, from operand beat %0d",
                 name, message, element, from_issue, int'(merge - pop), int'(merge - beat));
      end
    $display("FIGURE latency %s worst from issue %0d, from queue release %0d, from operand beat %0d",
             name, worst_issue, worst_pop, worst_beat);
  endtask

  task automatic case_latency();
    logic [41:0] lines [$];
    int words [$];
    int worst;
    int slice;
    slice = 2;

    lines = '{new_line(slice)};
    words = '{2};
    burst("lone element", slice, lines, words, 1, worst);
    if (worst != 7)
      fail($sformatf("lone element merged at cycle %0d, the pipeline table gives 7", worst));

    lines.delete();
    words.delete();
    lines.push_back(new_line(slice));
    for (int element = 1; element < 4; element++)
      lines.push_back(lines[0]);
    words = '{0, 1, 2, 3};
    burst("4 elements on words 0 to 3 of one line", slice, lines, words, 1, worst);

    lines.delete();
    words.delete();
    lines.push_back(new_line(slice));
    for (int element = 0; element < 16; element++) begin
      lines.push_back(lines[0]);
      words.push_back(element % 8);
    end
    void'(lines.pop_back());
    burst("16 elements on one line", slice, lines, words, 1, worst);

    lines.delete();
    words.delete();
    lines.push_back(new_line(slice));
    for (int element = 0; element < 16; element++) begin
      lines.push_back(lines[0]);
      words.push_back(0);
    end
    void'(lines.pop_back());
    burst("two messages of 16 elements on one word", slice, lines, words, 2, worst);
    check_memory();
  endtask

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "busy_slice";
    start_up();
    case (case_name)
      "busy_slice": case_busy_slice();
      "uniform":    case_uniform();
      "starve":     case_starve();
      "latency":    case_latency();
      default:      fail($sformatf("no case named %s", case_name));
    endcase
    if (failures == 0)
      $display("CASE PASS %s", case_name);
    else
      $display("CASE FAIL %s: %0d failures", case_name, failures);
    $finish;
  end

  initial begin
    #2_000_000;
    fail("watchdog");
    $display("CASE FAIL %s: watchdog", case_name);
    $finish;
  end

endmodule
