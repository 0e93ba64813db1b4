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

  // bank arbitration
  // Priority is staging write, then the engine, then the staging read. The
  // engine is granted in a cycle without a staging write. A result that will
  // be parked also needs the merge stage empty, so that no staging write falls
  // into the passes that write the banks. No read starts while the engine
  // waits, so it waits at most two cycles.
  logic forward;
  logic supersede;
  logic bank0_store;
  logic bank1_store;
  logic bank0_engine;
  logic bank1_engine;
  logic read_forward;
  logic read_fetch;

  assign engine_grant = engine_req && !bank0_store && !bank1_store
                     && (!engine_stores || (!write_stage_valid && !merge_stage_valid));
  assign bank0_engine = (engine_grant || engine_busy) && engine_bank[0];
  assign bank1_engine = (engine_grant || engine_busy) && engine_bank[1];

  // An element on the half-line of the element just ahead of it takes that
  // element's result from the write stage a cycle later, so it makes no bank
  // read and needs no free bank.
  assign read_forward = merge_stage_valid && (merge_stage_slot == read_stage_slot) && (merge_bank == read_bank);

  // A half-line that the next element takes from the write stage is written
  // back by that element a cycle later, so its own write is dropped and the
  // bank is free for the engine or a staging read.
  assign supersede = merge_stage_valid && forward;
  assign bank0_store = write_stage_valid && !write_bank && !supersede;
  assign bank1_store = write_stage_valid && write_bank && !supersede;
  assign read_go = read_stage_valid && !engine_req && !(engine_busy && engine_keep[read_bank])
                && (read_forward || !(read_bank ? bank1_store : bank0_store));
  assign read_fetch = read_go && !read_forward;
  assign ready = !read_stage_valid || read_go;

  assign bank0_ce = bank0_store || bank0_engine || (read_fetch && !read_bank);
  assign bank0_we = bank0_store || (bank0_engine && engine_we);
  assign bank0_addr = bank0_store ? write_stage_slot : (bank0_engine ? engine_slot : read_stage_slot);
  assign bank0_wdata = bank0_store ? write_half : engine_wdata[255:0];

  assign bank1_ce = bank1_store || bank1_engine || (read_fetch && read_bank);
  assign bank1_we = bank1_store || (bank1_engine && engine_we);
  assign bank1_addr = bank1_store ? write_stage_slot : (bank1_engine ? engine_slot : read_stage_slot);
  assign bank1_wdata = bank1_store ? write_half : engine_wdata[511:256];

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
  end

  // merge
  logic [3:0][63:0] source_half;
  logic [63:0]      staged_word;
  logic [63:0]      combined_word;
  logic [63:0]      new_word;
  logic [3:0][63:0] merged_half;

  assign forward = write_stage_valid && (write_stage_slot == merge_stage_slot) && (write_bank == merge_bank);
  assign source_half = forward ? write_half : (merge_bank ? bank1_rdata : bank0_rdata);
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
