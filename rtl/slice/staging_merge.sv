module staging_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [5:0]   load_slot,
  input  logic [2:0]   load_word,
  input  logic [63:0]  load_operand,
  input  logic [2:0]   load_op,
  input  logic         load_first,
  output logic         ready,

  output logic         read_stage_valid,
  output logic [5:0]   read_stage_slot,
  output logic         merge_stage_valid,
  output logic [5:0]   merge_stage_slot,
  output logic         write_stage_valid,
  output logic [5:0]   write_stage_slot,

  input  logic         engine_req,
  input  logic         engine_busy,
  input  logic [1:0]   engine_bank,
  input  logic [1:0]   engine_keep,
  input  logic         engine_we,
  input  logic         engine_stores,
  input  logic [5:0]   engine_slot,
  input  logic [5:0]   park_slot,
  input  logic [5:0]   head_slot,
  input  logic [511:0] engine_wdata,
  output logic         engine_grant,

  output logic         bank0_ce,
  output logic         bank0_we,
  output logic [5:0]   bank0_addr,
  output logic [255:0] bank0_wdata,
  input  logic [255:0] bank0_rdata,
  output logic         bank1_ce,
  output logic         bank1_we,
  output logic [5:0]   bank1_addr,
  output logic [255:0] bank1_wdata,
  input  logic [255:0] bank1_rdata
);

  logic             merge_bank;
  logic             write_bank;
  logic [3:0][63:0] write_half;

  // read stage register
  logic        read_bank;
  logic [1:0]  read_word;
  logic [63:0] read_operand;
  logic [2:0]  read_op;
  logic        read_first;
  logic        read_clk;
  logic        read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= load || (read_stage_valid && !read_go);
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage_slot <= load_slot;
    read_bank <= load_word[2];
    read_word <= load_word[1:0];
    read_operand <= load_operand;
    read_op <= load_op;
    read_first <= load_first;
  end

  // held half-lines
  logic [1:0]       held_valid;
  logic [1:0]       held_dirty;
  logic [5:0]       held_slot [2];
  logic [3:0][63:0] held_half [2];

  // bank arbitration
  // a merged half-line goes to its bank only in a cycle that no staging read
  // or engine access needs. until then its held copy stays dirty, and a
  // result for another slot of that bank writes the copy back at once
  logic       carried;
  logic       store;
  logic [1:0] store_bank;
  logic [1:0] evict;
  logic [1:0] want_read;
  logic [1:0] engine_hold;
  logic [1:0] engine_use;
  logic [1:0] quiet;
  logic [1:0] direct;
  logic [1:0] drain;
  logic [1:0] fetch;
  logic       flush;
  logic       read_after_merge;
  logic       read_after_write;
  logic       read_from_held;
  logic       read_forward;
  logic       merge_forward;
  logic       merge_from_write;
  logic [1:0] merge_from_held;

  // a half-line carried by the next element is stored with it a cycle later
  assign carried = merge_stage_valid && merge_from_write;
  assign store = write_stage_valid && !carried;

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign store_bank[bank] = store && (write_bank == 1'(bank));
    assign evict[bank] = store_bank[bank] && held_dirty[bank] && (held_slot[bank] != write_stage_slot);
    assign want_read[bank] = read_stage_valid && !read_forward && (read_bank == 1'(bank));
    assign engine_hold[bank] = engine_busy && engine_keep[bank];
    assign engine_use[bank] = (engine_grant || engine_busy) && engine_bank[bank];
    assign quiet[bank] = !(want_read[bank] && !engine_req) && !engine_grant && !engine_hold[bank];
    assign direct[bank] = store_bank[bank] && !evict[bank] && quiet[bank];
    assign drain[bank] = !store_bank[bank] && held_dirty[bank] && quiet[bank];
    assign fetch[bank] = read_go && !read_forward && (read_bank == 1'(bank));
  end

  // a dirty copy holds off the engine until written back. both slots that the
  // engine may take next are compared, because its choice between them hangs
  // on the write chain's inputs and would lengthen the path to the banks
  assign flush = (held_dirty[0] && ((held_slot[0] == park_slot) || (held_slot[0] == head_slot)))
              || (held_dirty[1] && ((held_slot[1] == park_slot) || (held_slot[1] == head_slot)));
  assign engine_grant = engine_req && !evict[0] && !evict[1] && !flush
                     && (!engine_stores || (!write_stage_valid && !merge_stage_valid));

  // forwarding
  assign read_after_merge = merge_stage_valid && (merge_stage_slot == read_stage_slot) && (merge_bank == read_bank);
  assign read_after_write = store && (write_stage_slot == read_stage_slot) && (write_bank == read_bank);
  assign read_from_held = held_valid[read_bank] && (held_slot[read_bank] == read_stage_slot)
                       && !store_bank[read_bank];
  assign read_forward = read_after_merge || read_after_write || read_from_held;
  assign read_go = read_stage_valid && !engine_req
                && (read_forward || (!engine_hold[read_bank] && !evict[read_bank]));
  assign ready = !read_stage_valid || read_go;

  assign bank0_ce = evict[0] || direct[0] || drain[0] || engine_use[0] || fetch[0];
  assign bank0_we = evict[0] || direct[0] || drain[0] || (engine_use[0] && engine_we);
  assign bank0_addr = ({6{evict[0] || drain[0]}} & held_slot[0]) | ({6{direct[0]}} & write_stage_slot)
                    | ({6{engine_use[0]}} & engine_slot) | ({6{fetch[0]}} & read_stage_slot);
  assign bank0_wdata = (engine_busy && engine_bank[0]) ? engine_wdata[255:0]
                     : ((store_bank[0] && !evict[0]) ? write_half : held_half[0]);

  assign bank1_ce = evict[1] || direct[1] || drain[1] || engine_use[1] || fetch[1];
  assign bank1_we = evict[1] || direct[1] || drain[1] || (engine_use[1] && engine_we);
  assign bank1_addr = ({6{evict[1] || drain[1]}} & held_slot[1]) | ({6{direct[1]}} & write_stage_slot)
                    | ({6{engine_use[1]}} & engine_slot) | ({6{fetch[1]}} & read_stage_slot);
  assign bank1_wdata = (engine_busy && engine_bank[1]) ? engine_wdata[511:256]
                     : ((store_bank[1] && !evict[1]) ? write_half : held_half[1]);

  // held copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_dirty <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (store_bank[bank]) begin
          held_valid[bank] <= 1'b1;
          held_dirty[bank] <= !direct[bank];
        end else if (drain[bank]) begin
          held_dirty[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_held
    logic             held_clk;
    logic [5:0]       slot;
    logic [3:0][63:0] half;

    clock_gate u_held_gate (
      .clk     (clk),
      .en      (store_bank[bank]),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      slot <= write_stage_slot;
      half <= write_half;
    end

    assign held_slot[bank] = slot;
    assign held_half[bank] = half;
  end

  // merge stage register
  logic [1:0]  merge_word;
  logic [63:0] merge_operand;
  logic [2:0]  merge_op;
  logic        merge_first;
  logic        merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_stage_valid <= 1'b0;
    end else begin
      merge_stage_valid <= read_go;
    end
  end

  clock_gate u_merge_gate (
    .clk     (clk),
    .en      (read_go),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_stage_slot <= read_stage_slot;
    merge_bank <= read_bank;
    merge_word <= read_word;
    merge_operand <= read_operand;
    merge_op <= read_op;
    merge_first <= read_first;
    merge_forward <= read_forward;
    merge_from_write <= read_after_merge;
    merge_from_held[0] <= !read_after_merge && !read_bank && (read_after_write || read_from_held);
    merge_from_held[1] <= !read_after_merge && read_bank && (read_after_write || read_from_held);
  end

  // merge
  logic [3:0][63:0] forward_half;
  logic [3:0][63:0] source_half;
  logic [63:0]      staged_word;
  logic [63:0]      combined_word;
  logic [63:0]      new_word;
  logic [3:0][63:0] merged_half;

  assign forward_half = ({256{merge_from_write}} & write_half)
                      | ({256{merge_from_held[0]}} & held_half[0])
                      | ({256{merge_from_held[1]}} & held_half[1]);
  assign source_half = merge_forward ? forward_half : (merge_bank ? bank1_rdata : bank0_rdata);
  assign staged_word = source_half[merge_word];

  alu_lane u_alu (
    .op       (merge_op),
    .old_word (staged_word),
    .operand  (merge_operand),
    .result   (combined_word)
  );

  assign new_word = merge_first ? merge_operand : combined_word;

  always_comb begin
    merged_half = source_half;
    merged_half[merge_word] = new_word;
  end

  // write stage register
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage_valid <= 1'b0;
    end else begin
      write_stage_valid <= merge_stage_valid;
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (merge_stage_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_stage_slot <= merge_stage_slot;
    write_bank <= merge_bank;
    write_half <= merged_half;
  end

endmodule
