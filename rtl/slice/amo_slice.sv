module amo_slice #(
  parameter int ALU_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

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

  input  logic         key_valid,
  input  logic [4:0]   key_index,
  input  logic [92:0]  key_data,
  input  logic [7:0]   close_age,

  input  logic         ar_in_valid,
  input  logic [41:0]  ar_in_line,
  input  logic [8:0]   ar_in_id,
  output logic         ar_out_valid,
  output logic [41:0]  ar_out_line,
  output logic [8:0]   ar_out_id,
  input  logic         ar_hold,

  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic [511:0] rd_data,
  output logic         rd_credit,

  input  logic         wr_in_valid,
  input  logic [41:0]  wr_in_line,
  input  logic [8:0]   wr_in_id,
  input  logic [7:0]   wr_in_strb,
  input  logic [511:0] wr_in_data,
  output logic         wr_out_valid,
  output logic [41:0]  wr_out_line,
  output logic [8:0]   wr_out_id,
  output logic [7:0]   wr_out_strb,
  output logic [511:0] wr_out_data,
  input  logic         wr_hold,

  input  logic         bresp_valid,
  input  logic [5:0]   bresp_slot,

  input  logic         ret_in_valid,
  output logic         ret_in_ready,
  input  logic [5:0]   ret_in_tag,
  input  logic [4:0]   ret_in_count,
  input  logic [4:0]   ret_in_errors,
  output logic         ret_out_valid,
  input  logic         ret_out_ready,
  output logic [5:0]   ret_out_tag,
  output logic [4:0]   ret_out_count,
  output logic [4:0]   ret_out_errors,

  input  logic         bist_start,
  output logic         bist_done,
  input  logic         bist_shift,
  input  logic         bist_sin,
  output logic         bist_sout,

  input  logic [2:0]   slice_id,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ingress
  logic         group_valid;
  logic         group_last;
  logic [5:0]   group_tag;
  logic [2:0]   group_count;
  logic         head_valid;
  logic [41:0]  head_line;
  logic [2:0]   head_word;
  logic         head_bad;
  logic [63:0]  head_operand;
  logic [5:0]   head_tag;
  logic [2:0]   head_op;
  logic [12:0]  head_key;
  logic         head_pop;
  logic [5:0]   query_tag;
  logic [5:0]   age_base;
  logic         ingress_holds;

  slice_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .el_group     (el_group),
    .el_last      (el_last),
    .el_tag       (el_tag),
    .el_op        (el_op),
    .el_key       (el_key),
    .el_valid     (el_valid),
    .el_line      (el_line),
    .el_word      (el_word),
    .el_bad       (el_bad),
    .el_operand   (el_operand),
    .el_credit    (el_credit),
    .group_valid  (group_valid),
    .group_last   (group_last),
    .group_tag    (group_tag),
    .group_count  (group_count),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_word    (head_word),
    .head_bad     (head_bad),
    .head_operand (head_operand),
    .head_tag     (head_tag),
    .head_op      (head_op),
    .head_key     (head_key),
    .head_pop     (head_pop),
    .query_tag    (query_tag),
    .holds_tag    (ingress_holds)
  );

  // key check
  logic         key_ce;
  logic         key_we;
  logic [4:0]   key_addr;
  logic [45:0]  key_wdata_low;
  logic [45:0]  key_wdata_high;
  logic [45:0]  key_rdata_low;
  logic [45:0]  key_rdata_high;
  logic         check_valid;
  logic [41:0]  check_line;
  logic [2:0]   check_word;
  logic [63:0]  check_operand;
  logic [5:0]   check_tag;
  logic [2:0]   check_op;
  logic         check_reject;
  logic         check_go;
  logic         key_holds;

  key_check u_key (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .key_ce         (key_ce),
    .key_we         (key_we),
    .key_addr       (key_addr),
    .key_wdata_low  (key_wdata_low),
    .key_wdata_high (key_wdata_high),
    .key_rdata_low  (key_rdata_low),
    .key_rdata_high (key_rdata_high),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_word      (head_word),
    .head_bad       (head_bad),
    .head_operand   (head_operand),
    .head_tag       (head_tag),
    .head_op        (head_op),
    .head_key       (head_key),
    .head_pop       (head_pop),
    .check_valid    (check_valid),
    .check_line     (check_line),
    .check_word     (check_word),
    .check_operand  (check_operand),
    .check_tag      (check_tag),
    .check_op       (check_op),
    .check_reject   (check_reject),
    .check_go       (check_go),
    .query_tag      (query_tag),
    .holds_tag      (key_holds)
  );

  // hazard lookup and line slots
  logic         stage_ready;
  logic         stage_load;
  logic [5:0]   stage_slot;
  logic         stage_first;
  logic         read_stage_valid;
  logic [5:0]   read_stage_slot;
  logic         merge_stage_valid;
  logic [5:0]   merge_stage_slot;
  logic         write_stage_valid;
  logic [5:0]   write_stage_slot;
  logic         ar_ready;
  logic [5:0]   ar_slot;
  logic [41:0]  ar_line;
  logic         ar_issue;
  logic         rmw_done;
  logic [5:0]   rmw_slot;
  logic         rmw_direct;
  logic         park_ready;
  logic [5:0]   park_slot;
  logic         park_take;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic [5:0]   view_slot;
  logic [41:0]  view_line;
  logic [2:0]   view_op;
  logic [7:0]   view_mask;
  logic         slot_holds;

  // close age register
  // The setting is static, so a register here takes the spine's wire delay
  // off the close decision, which already fills the hazard stage.
  logic [7:0] close_age_q;

  always_ff @(posedge clk) begin
    close_age_q <= close_age;
  end

  hazard_lookup u_hazard (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .close_age         (close_age_q),
    .check_valid       (check_valid),
    .check_line        (check_line),
    .check_word        (check_word),
    .check_op          (check_op),
    .check_tag         (check_tag),
    .check_reject      (check_reject),
    .check_go          (check_go),
    .stage_ready       (stage_ready),
    .stage_load        (stage_load),
    .stage_slot        (stage_slot),
    .stage_first       (stage_first),
    .read_stage_valid  (read_stage_valid),
    .read_stage_slot   (read_stage_slot),
    .merge_stage_valid (merge_stage_valid),
    .merge_stage_slot  (merge_stage_slot),
    .write_stage_valid (write_stage_valid),
    .write_stage_slot  (write_stage_slot),
    .ar_ready          (ar_ready),
    .ar_slot           (ar_slot),
    .ar_line           (ar_line),
    .ar_issue          (ar_issue),
    .rmw_done          (rmw_done),
    .rmw_slot          (rmw_slot),
    .rmw_direct        (rmw_direct),
    .park_ready        (park_ready),
    .park_slot         (park_slot),
    .park_take         (park_take),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .view_slot         (view_slot),
    .view_line         (view_line),
    .view_op           (view_op),
    .view_mask         (view_mask),
    .query_tag         (query_tag),
    .age_base          (age_base),
    .holds_tag         (slot_holds)
  );

  // staging loop
  logic         engine_req;
  logic         engine_busy;
  logic [1:0]   engine_bank;
  logic [1:0]   engine_keep;
  logic         engine_we;
  logic         engine_stores;
  logic [5:0]   engine_slot;
  logic [511:0] engine_wdata;
  logic         engine_grant;
  logic         bank0_ce;
  logic         bank0_we;
  logic [5:0]   bank0_addr;
  logic [255:0] bank0_wdata;
  logic [255:0] bank0_rdata;
  logic         bank1_ce;
  logic         bank1_we;
  logic [5:0]   bank1_addr;
  logic [255:0] bank1_wdata;
  logic [255:0] bank1_rdata;

  staging_merge u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load              (stage_load),
    .load_slot         (stage_slot),
    .load_word         (check_word),
    .load_operand      (check_operand),
    .load_op           (check_op),
    .load_first        (stage_first),
    .ready             (stage_ready),
    .read_stage_valid  (read_stage_valid),
    .read_stage_slot   (read_stage_slot),
    .merge_stage_valid (merge_stage_valid),
    .merge_stage_slot  (merge_stage_slot),
    .write_stage_valid (write_stage_valid),
    .write_stage_slot  (write_stage_slot),
    .engine_req        (engine_req),
    .engine_busy       (engine_busy),
    .engine_bank       (engine_bank),
    .engine_keep       (engine_keep),
    .engine_we         (engine_we),
    .engine_stores     (engine_stores),
    .engine_slot       (engine_slot),
    .park_slot         (park_slot),
    .head_slot         (view_slot),
    .engine_wdata      (engine_wdata),
    .engine_grant      (engine_grant),
    .bank0_ce          (bank0_ce),
    .bank0_we          (bank0_we),
    .bank0_addr        (bank0_addr),
    .bank0_wdata       (bank0_wdata),
    .bank0_rdata       (bank0_rdata),
    .bank1_ce          (bank1_ce),
    .bank1_we          (bank1_we),
    .bank1_addr        (bank1_addr),
    .bank1_wdata       (bank1_wdata),
    .bank1_rdata       (bank1_rdata)
  );

  // line reads and writes
  rmw_engine #(
    .ALU_LANES (ALU_LANES)
  ) u_rmw (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .ar_in_valid  (ar_in_valid),
    .ar_in_line   (ar_in_line),
    .ar_in_id     (ar_in_id),
    .ar_out_valid (ar_out_valid),
    .ar_out_line  (ar_out_line),
    .ar_out_id    (ar_out_id),
    .ar_hold      (ar_hold),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .rd_credit    (rd_credit),
    .wr_in_valid  (wr_in_valid),
    .wr_in_line   (wr_in_line),
    .wr_in_id     (wr_in_id),
    .wr_in_strb   (wr_in_strb),
    .wr_in_data   (wr_in_data),
    .wr_out_valid (wr_out_valid),
    .wr_out_line  (wr_out_line),
    .wr_out_id    (wr_out_id),
    .wr_out_strb  (wr_out_strb),
    .wr_out_data  (wr_out_data),
    .wr_hold      (wr_hold),
    .bresp_valid  (bresp_valid),
    .bresp_slot   (bresp_slot),
    .ar_ready     (ar_ready),
    .ar_slot      (ar_slot),
    .ar_line      (ar_line),
    .ar_issue     (ar_issue),
    .rmw_done     (rmw_done),
    .rmw_slot     (rmw_slot),
    .rmw_direct   (rmw_direct),
    .park_ready   (park_ready),
    .park_slot    (park_slot),
    .park_take    (park_take),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .view_slot    (view_slot),
    .view_line    (view_line),
    .view_op      (view_op),
    .view_mask    (view_mask),
    .engine_req   (engine_req),
    .engine_busy  (engine_busy),
    .engine_bank  (engine_bank),
    .engine_keep  (engine_keep),
    .engine_we    (engine_we),
    .engine_stores (engine_stores),
    .engine_slot  (engine_slot),
    .engine_wdata (engine_wdata),
    .engine_grant (engine_grant),
    .bank0_rdata  (bank0_rdata),
    .bank1_rdata  (bank1_rdata)
  );

  // retire
  logic         table_ren;
  logic [5:0]   table_raddr;
  logic         table_wen;
  logic [5:0]   table_waddr;
  logic [4:0]   table_count;

  // Only the count field of a table row is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  pending_table u_pending (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_valid    (group_valid),
    .group_last     (group_last),
    .group_tag      (group_tag),
    .group_count    (group_count),
    .reject_valid   (check_valid && check_go && check_reject),
    .reject_tag     (check_tag),
    .table_ren      (table_ren),
    .table_raddr    (table_raddr),
    .table_rdata    (table_rdata[4:0]),
    .table_wen      (table_wen),
    .table_waddr    (table_waddr),
    .table_wdata    (table_count),
    .ret_in_valid   (ret_in_valid),
    .ret_in_ready   (ret_in_ready),
    .ret_in_tag     (ret_in_tag),
    .ret_in_count   (ret_in_count),
    .ret_in_errors  (ret_in_errors),
    .ret_out_valid  (ret_out_valid),
    .ret_out_ready  (ret_out_ready),
    .ret_out_tag    (ret_out_tag),
    .ret_out_count  (ret_out_count),
    .ret_out_errors (ret_out_errors),
    .query_tag      (query_tag),
    .age_base       (age_base),
    .query_held     (ingress_holds || key_holds || slot_holds)
  );

  // memory BIST
  logic       bist_en;
  logic       bist_ce;
  logic       bist_we;
  logic [5:0] bist_addr;
  logic       bist_bg;
  logic       bist_check;
  logic [4:0] bist_fail;

  slice_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .done       (bist_done),
    .shift      (bist_shift),
    .sin        (bist_sin),
    .sout       (bist_sout),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail)
  );

  // memories
  sram_64x256 u_bank0 (
    .clk        (clk),
    .ce         (bank0_ce),
    .we         (bank0_we),
    .addr       (bank0_addr),
    .wdata      (bank0_wdata),
    .rdata      (bank0_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[0])
  );

  sram_64x256 u_bank1 (
    .clk        (clk),
    .ce         (bank1_ce),
    .we         (bank1_we),
    .addr       (bank1_addr),
    .wdata      (bank1_wdata),
    .rdata      (bank1_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[1])
  );

  sram_64x64 u_pending_ram (
    .clk        (clk),
    .ren        (table_ren),
    .raddr      (table_raddr),
    .rdata      (table_rdata),
    .wen        (table_wen),
    .waddr      (table_waddr),
    .wdata      ({59'd0, table_count}),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[2])
  );

  sram_32x46 u_key_low (
    .clk        (clk),
    .ce         (key_ce),
    .we         (key_we),
    .addr       (key_addr),
    .wdata      (key_wdata_low),
    .rdata      (key_rdata_low),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[3])
  );

  sram_32x46 u_key_high (
    .clk        (clk),
    .ce         (key_ce),
    .we         (key_we),
    .addr       (key_addr),
    .wdata      (key_wdata_high),
    .rdata      (key_rdata_high),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[4])
  );

  // scan
  // The chains are stitched by the flow, which also takes over scan_in and
  // test_mode, so they have no load in the RTL.
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out = '0;

endmodule
