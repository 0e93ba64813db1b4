module hazard_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  close_age,

  input  logic        check_valid,
  input  logic [41:0] check_line,
  input  logic [2:0]  check_word,
  input  logic [2:0]  check_op,
  input  logic [5:0]  check_tag,
  input  logic        check_reject,
  output logic        check_go,

  input  logic        stage_ready,
  output logic        stage_load,
  output logic [5:0]  stage_slot,
  output logic        stage_first,

  input  logic        read_stage_valid,
  input  logic [5:0]  read_stage_slot,
  input  logic        merge_stage_valid,
  input  logic [5:0]  merge_stage_slot,
  input  logic        write_stage_valid,
  input  logic [5:0]  write_stage_slot,

  output logic        ar_ready,
  output logic [5:0]  ar_slot,
  output logic [41:0] ar_line,
  input  logic        ar_issue,
  input  logic        rmw_done,
  input  logic [5:0]  rmw_slot,
  input  logic        rmw_direct,
  output logic        park_ready,
  output logic [5:0]  park_slot,
  input  logic        park_take,
  input  logic        free_valid,
  input  logic [5:0]  free_slot,

  input  logic [5:0]  view_slot,
  output logic [41:0] view_line,
  output logic [2:0]  view_op,
  output logic [7:0]  view_mask,

  input  logic [5:0]  query_tag,
  input  logic [5:0]  age_base,
  output logic        holds_tag
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] OPEN    = 3'd1;
  localparam logic [2:0] CLOSED  = 3'd2;
  localparam logic [2:0] READING = 3'd3;
  localparam logic [2:0] PARKED  = 3'd4;
  localparam logic [2:0] WRITING = 3'd5;

  function automatic logic [63:0] lowest_one(input logic [63:0] vector);
    return vector & (~vector + 64'd1);
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (onehot[slot]) index = index | 6'(slot);
    end
    return index;
  endfunction

  // slot registers
  logic [2:0]  slot_state [64];
  logic [41:0] slot_line [64];
  logic [2:0]  slot_op [64];
  logic [5:0]  slot_oldest [64];
  logic [7:0]  slot_mask [64];
  logic [5:0]  slot_predecessor [64];
  logic [63:0] predecessor_valid;
  logic [63:0] tail;

  logic [63:0] is_free;
  logic [63:0] is_open;
  logic [63:0] is_closed;
  logic [63:0] is_parked;

  for (genvar slot = 0; slot < 64; slot++) begin : g_state
    assign is_free[slot] = (slot_state[slot] == FREE);
    assign is_open[slot] = (slot_state[slot] == OPEN);
    assign is_closed[slot] = (slot_state[slot] == CLOSED);
    assign is_parked[slot] = (slot_state[slot] == PARKED);
  end

  // line compare
  logic [63:0] match;
  logic [63:0] mergeable;
  logic [63:0] word_seen;

  for (genvar slot = 0; slot < 64; slot++) begin : g_match
    assign match[slot] = !is_free[slot] && tail[slot] && (slot_line[slot] == check_line);
    assign mergeable[slot] = match[slot] && is_open[slot] && (slot_op[slot] == check_op);
    assign word_seen[slot] = slot_mask[slot][check_word];
  end

  // close policy
  logic        open_head_valid;
  logic [5:0]  open_head_slot;
  logic        open_head_expired;
  logic        open_full;
  logic        waiting;
  logic [63:0] open_head_onehot;
  logic        close_want;
  logic        head_busy;
  logic        close_now;

  assign open_head_onehot = 64'd1 << open_head_slot;
  assign close_want = open_head_valid && (open_head_expired || waiting);
  assign head_busy = (read_stage_valid && (read_stage_slot == open_head_slot))
                  || (merge_stage_valid && (merge_stage_slot == open_head_slot))
                  || (write_stage_valid && (write_stage_slot == open_head_slot));
  assign close_now = close_want && !head_busy;

  // merge or allocate
  // Once the oldest open slot is due to close, further elements of its line
  // open a new slot behind it, so that a stream of merges cannot hold it open.
  logic [63:0] merge_vector;
  logic        merge;
  logic        hit;
  logic [5:0]  hit_slot;
  logic        hit_word_seen;
  logic        pick_valid;
  logic [63:0] pick_onehot;
  logic [5:0]  pick_slot;
  logic        can_allocate;
  logic        proceed;
  logic        do_merge;
  logic        do_allocate;

  assign merge_vector = mergeable & ~(close_want ? open_head_onehot : 64'd0);
  assign merge = (merge_vector != 64'd0);
  assign hit = (match != 64'd0);
  assign hit_slot = encode(match);
  assign hit_word_seen = ((match & word_seen) != 64'd0);
  assign can_allocate = pick_valid && !open_full;

  assign proceed = check_valid && !check_reject && stage_ready;
  assign do_merge = proceed && merge;
  assign do_allocate = proceed && !merge && can_allocate;
  assign check_go = check_valid && (check_reject || (stage_ready && (merge || can_allocate)));

  assign stage_load = do_merge || do_allocate;
  assign stage_slot = merge ? hit_slot : pick_slot;
  assign stage_first = !merge || !hit_word_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= check_valid && !check_reject && !merge && !can_allocate;
    end
  end

  open_order u_open_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .close_age    (close_age),
    .push         (do_allocate),
    .push_slot    (pick_slot),
    .pop          (close_now),
    .head_valid   (open_head_valid),
    .head_slot    (open_head_slot),
    .head_expired (open_head_expired),
    .full         (open_full)
  );

  // free slot for the next allocation
  // The pick is made a cycle ahead from registered state, so the allocation
  // does not wait for a priority encoder behind the line compare.
  logic [63:0] pick_candidate;

  assign pick_candidate = lowest_one(is_free & ~(pick_valid ? pick_onehot : 64'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_onehot <= '0;
      pick_slot <= '0;
    end else if (!pick_valid || do_allocate) begin
      pick_valid <= (pick_candidate != 64'd0);
      pick_onehot <= pick_candidate;
      pick_slot <= encode(pick_candidate);
    end
  end

  // slot events
  logic [63:0] allocate_select;
  logic [63:0] merge_select;
  logic [63:0] close_select;
  logic [63:0] ar_onehot;
  logic [63:0] ar_select;
  logic [63:0] park_select;
  logic [63:0] take_select;
  logic [63:0] free_select;
  logic [7:0]  word_onehot;
  logic        predecessor_new_valid;

  assign allocate_select = do_allocate ? pick_onehot : 64'd0;
  assign merge_select = do_merge ? match : 64'd0;
  assign close_select = close_now ? open_head_onehot : 64'd0;
  assign ar_select = ar_issue ? ar_onehot : 64'd0;
  assign park_select = rmw_done ? 64'd1 << rmw_slot : 64'd0;
  assign take_select = park_take ? 64'd1 << park_slot : 64'd0;
  assign free_select = free_valid ? 64'd1 << free_slot : 64'd0;
  assign word_onehot = 8'd1 << check_word;

  // A predecessor whose write response arrives in the allocation cycle is
  // not recorded, because its release has already gone by.
  assign predecessor_new_valid = hit && !(free_valid && (free_slot == hit_slot));

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[slot] <= FREE;
      end else if (allocate_select[slot]) begin
        slot_state[slot] <= OPEN;
      end else if (close_select[slot]) begin
        slot_state[slot] <= CLOSED;
      end else if (ar_select[slot]) begin
        slot_state[slot] <= READING;
      end else if (park_select[slot]) begin
        slot_state[slot] <= rmw_direct ? WRITING : PARKED;
      end else if (take_select[slot]) begin
        slot_state[slot] <= WRITING;
      end else if (free_select[slot]) begin
        slot_state[slot] <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[slot] <= 1'b0;
        predecessor_valid[slot] <= 1'b0;
      end else begin
        if (allocate_select[slot]) begin
          tail[slot] <= 1'b1;
        end else if ((do_allocate && match[slot]) || free_select[slot]) begin
          tail[slot] <= 1'b0;
        end
        if (allocate_select[slot]) begin
          predecessor_valid[slot] <= predecessor_new_valid;
        end else if (free_valid && (slot_predecessor[slot] == free_slot)) begin
          predecessor_valid[slot] <= 1'b0;
        end
      end
    end

    logic       mask_clk;
    logic [7:0] mask;

    clock_gate u_mask_gate (
      .clk     (clk),
      .en      (allocate_select[slot] || merge_select[slot]),
      .test_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= word_onehot | (allocate_select[slot] ? 8'd0 : mask);
    end

    assign slot_mask[slot] = mask;

    logic static_clk;

    clock_gate u_static_gate (
      .clk     (clk),
      .en      (allocate_select[slot]),
      .test_en (scan_en),
      .gclk    (static_clk)
    );

    logic [41:0] line;
    logic [2:0]  op;
    logic [5:0]  oldest;
    logic [5:0]  predecessor;

    always_ff @(posedge static_clk) begin
      line <= check_line;
      op <= check_op;
      oldest <= check_tag;
      predecessor <= hit_slot;
    end

    assign slot_line[slot] = line;
    assign slot_op[slot] = op;
    assign slot_oldest[slot] = oldest;
    assign slot_predecessor[slot] = predecessor;
  end

  // read and write candidates
  // Both picks take the slot of the oldest message first, so the slice
  // finishes messages in the order in which they complete. Ages count from
  // age_base, which no held element is older than.
  // The picks are registered, and the slot taken in a cycle is left out of
  // the next pick, because its state changes only at the end of that cycle.
  logic [63:0][5:0] slot_age;
  logic             read_found;
  logic [5:0]       read_pick;
  logic             park_found;
  logic [5:0]       park_pick;

  for (genvar slot = 0; slot < 64; slot++) begin : g_age
    assign slot_age[slot] = slot_oldest[slot] - age_base;
  end

  age_pick u_read_pick (
    .candidate  (is_closed & ~predecessor_valid),
    .age        (slot_age),
    .held_slot  (ar_slot),
    .held_taken (ar_issue),
    .found      (read_found),
    .slot       (read_pick)
  );

  age_pick u_park_pick (
    .candidate  (is_parked),
    .age        (slot_age),
    .held_slot  (park_slot),
    .held_taken (park_take),
    .found      (park_found),
    .slot       (park_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready <= 1'b0;
      park_ready <= 1'b0;
    end else begin
      ar_ready <= read_found;
      park_ready <= park_found;
    end
  end

  always_ff @(posedge clk) begin
    ar_slot <= read_pick;
    park_slot <= park_pick;
  end

  assign ar_onehot = 64'd1 << ar_slot;

  // slot read ports
  assign ar_line = slot_line[ar_slot];
  assign view_line = slot_line[view_slot];
  assign view_op = slot_op[view_slot];
  assign view_mask = slot_mask[view_slot];

  // retire query
  logic [63:0] oldest_match;

  for (genvar slot = 0; slot < 64; slot++) begin : g_oldest
    assign oldest_match[slot] = !is_free[slot] && (slot_oldest[slot] == query_tag);
  end

  assign holds_tag = (oldest_match != 64'd0);

endmodule
