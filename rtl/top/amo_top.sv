module amo_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic         msg_first,
  input  logic [511:0] msg_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_msg_id,
  output logic [1:0]   cpl_status,
  output logic [4:0]   cpl_errors,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:6]  axi_araddr,
  output logic [8:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [8:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:6]  axi_awaddr,
  output logic [8:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [8:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // parser and completion unit
  logic         drop_beat;
  logic         hdr_take;
  logic [15:0]  hdr_msg_id;
  logic [3:0]   hdr_count;
  logic         hdr_invalid;
  logic [5:0]   hdr_tag;
  logic [6:0]   open_count;

  logic         grp_valid;
  logic         grp_issue;
  logic         grp_last;
  logic [5:0]   grp_tag;
  logic [2:0]   grp_op;
  logic [12:0]  grp_key;
  logic [3:0]   grp_lanes;
  logic [11:0]  grp_hash;
  logic [167:0] grp_line;
  logic [11:0]  grp_word;
  logic [3:0]   grp_bad;
  logic [255:0] grp_operand;

  msg_parser u_parser (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .msg_valid   (msg_valid),
    .msg_ready   (msg_ready),
    .msg_first   (msg_first),
    .msg_data    (msg_data),
    .drop_beat   (drop_beat),
    .hdr_take    (hdr_take),
    .hdr_msg_id  (hdr_msg_id),
    .hdr_count   (hdr_count),
    .hdr_invalid (hdr_invalid),
    .hdr_tag     (hdr_tag),
    .open_count  (open_count),
    .grp_valid   (grp_valid),
    .grp_issue   (grp_issue),
    .grp_last    (grp_last),
    .grp_tag     (grp_tag),
    .grp_op      (grp_op),
    .grp_key     (grp_key),
    .grp_lanes   (grp_lanes),
    .grp_hash    (grp_hash),
    .grp_line    (grp_line),
    .grp_word    (grp_word),
    .grp_bad     (grp_bad),
    .grp_operand (grp_operand)
  );

  // element broadcast
  logic            el_group;
  logic            el_last;
  logic [5:0]      el_tag;
  logic [2:0]      el_op;
  logic [12:0]     el_key;
  logic [7:0][3:0] el_valid;
  logic [167:0]    el_line;
  logic [11:0]     el_word;
  logic [3:0]      el_bad;
  logic [255:0]    el_operand;
  logic [7:0]      el_credit;

  element_dist u_dist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .grp_valid   (grp_valid),
    .grp_issue   (grp_issue),
    .grp_last    (grp_last),
    .grp_tag     (grp_tag),
    .grp_op      (grp_op),
    .grp_key     (grp_key),
    .grp_lanes   (grp_lanes),
    .grp_hash    (grp_hash),
    .grp_line    (grp_line),
    .grp_word    (grp_word),
    .grp_bad     (grp_bad),
    .grp_operand (grp_operand),
    .el_credit   (el_credit),
    .el_group    (el_group),
    .el_last     (el_last),
    .el_tag      (el_tag),
    .el_op       (el_op),
    .el_key      (el_key),
    .el_valid    (el_valid),
    .el_line     (el_line),
    .el_word     (el_word),
    .el_bad      (el_bad),
    .el_operand  (el_operand)
  );

  // retire ring, entered at u_slice_0 and left from u_slice_5
  localparam int RING_ORDER [8] = '{0, 1, 2, 3, 4, 7, 6, 5};
  localparam int RING_LAST = RING_ORDER[7];

  logic [7:0] ret_in_valid;
  logic [7:0] ret_in_ready;
  logic [5:0] ret_in_tag [8];
  logic [4:0] ret_in_count [8];
  logic [4:0] ret_in_errors [8];
  logic [7:0] ret_out_valid;
  logic [7:0] ret_out_ready;
  logic [5:0] ret_out_tag [8];
  logic [4:0] ret_out_count [8];
  logic [4:0] ret_out_errors [8];

  logic       token_valid;
  logic       token_ready;
  logic [5:0] token_tag;
  logic [4:0] token_count;
  logic [4:0] token_errors;
  logic       back_ready;
  logic       cpl_event;
  logic [4:0] reject_add;
  logic       count_error;

  for (genvar stage = 0; stage < 8; stage++) begin : g_ring
    localparam int SLICE = RING_ORDER[stage];

    if (stage == 0) begin : g_entry
      assign ret_in_valid[SLICE] = token_valid;
      assign ret_in_tag[SLICE] = token_tag;
      assign ret_in_count[SLICE] = token_count;
      assign ret_in_errors[SLICE] = token_errors;
      assign token_ready = ret_in_ready[SLICE];
    end else begin : g_link
      localparam int UPSTREAM = RING_ORDER[stage - 1];

      assign ret_in_valid[SLICE] = ret_out_valid[UPSTREAM];
      assign ret_in_tag[SLICE] = ret_out_tag[UPSTREAM];
      assign ret_in_count[SLICE] = ret_out_count[UPSTREAM];
      assign ret_in_errors[SLICE] = ret_out_errors[UPSTREAM];
      assign ret_out_ready[UPSTREAM] = ret_in_ready[SLICE];
    end
  end

  assign ret_out_ready[RING_LAST] = back_ready;

  completion_unit u_completion (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hdr_take       (hdr_take),
    .hdr_msg_id     (hdr_msg_id),
    .hdr_count      (hdr_count),
    .hdr_invalid    (hdr_invalid),
    .hdr_tag        (hdr_tag),
    .open_count     (open_count),
    .ret_out_valid  (token_valid),
    .ret_out_ready  (token_ready),
    .ret_out_tag    (token_tag),
    .ret_out_count  (token_count),
    .ret_out_errors (token_errors),
    .ret_in_valid   (ret_out_valid[RING_LAST]),
    .ret_in_ready   (back_ready),
    .ret_in_tag     (ret_out_tag[RING_LAST]),
    .ret_in_count   (ret_out_count[RING_LAST]),
    .ret_in_errors  (ret_out_errors[RING_LAST]),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_msg_id     (cpl_msg_id),
    .cpl_status     (cpl_status),
    .cpl_errors     (cpl_errors),
    .cpl_event      (cpl_event),
    .reject_add     (reject_add),
    .count_error    (count_error)
  );

  // request chains, from u_slice_5 to u_slice_4 and on to the port
  localparam int CHAIN_ORDER [8] = '{5, 0, 6, 1, 7, 2, 3, 4};
  localparam int CHAIN_LAST = CHAIN_ORDER[7];

  logic [7:0]   ar_in_valid;
  logic [41:0]  ar_in_line [8];
  logic [8:0]   ar_in_id [8];
  logic [7:0]   ar_out_valid;
  logic [41:0]  ar_out_line [8];
  logic [8:0]   ar_out_id [8];
  logic         ar_hold;

  logic [7:0]   wr_in_valid;
  logic [41:0]  wr_in_line [8];
  logic [8:0]   wr_in_id [8];
  logic [7:0]   wr_in_strb [8];
  logic [511:0] wr_in_data [8];
  logic [7:0]   wr_out_valid;
  logic [41:0]  wr_out_line [8];
  logic [8:0]   wr_out_id [8];
  logic [7:0]   wr_out_strb [8];
  logic [511:0] wr_out_data [8];
  logic         wr_hold;

  for (genvar stage = 0; stage < 8; stage++) begin : g_chain
    localparam int SLICE = CHAIN_ORDER[stage];

    if (stage == 0) begin : g_head
      assign ar_in_valid[SLICE] = 1'b0;
      assign ar_in_line[SLICE] = '0;
      assign ar_in_id[SLICE] = '0;
      assign wr_in_valid[SLICE] = 1'b0;
      assign wr_in_line[SLICE] = '0;
      assign wr_in_id[SLICE] = '0;
      assign wr_in_strb[SLICE] = '0;
      assign wr_in_data[SLICE] = '0;
    end else begin : g_link
      localparam int UPSTREAM = CHAIN_ORDER[stage - 1];

      assign ar_in_valid[SLICE] = ar_out_valid[UPSTREAM];
      assign ar_in_line[SLICE] = ar_out_line[UPSTREAM];
      assign ar_in_id[SLICE] = ar_out_id[UPSTREAM];
      assign wr_in_valid[SLICE] = wr_out_valid[UPSTREAM];
      assign wr_in_line[SLICE] = wr_out_line[UPSTREAM];
      assign wr_in_id[SLICE] = wr_out_id[UPSTREAM];
      assign wr_in_strb[SLICE] = wr_out_strb[UPSTREAM];
      assign wr_in_data[SLICE] = wr_out_data[UPSTREAM];
    end
  end

  // AXI4 port
  logic [7:0]   rd_valid;
  logic [5:0]   rd_slot;
  logic [511:0] rd_data;
  logic [7:0]   rd_credit;
  logic [7:0]   bresp_valid;
  logic [5:0]   bresp_slot;
  logic         rd_error;
  logic         wr_error;

  axi_port u_axi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ar_in_valid (ar_out_valid[CHAIN_LAST]),
    .ar_in_line  (ar_out_line[CHAIN_LAST]),
    .ar_in_id    (ar_out_id[CHAIN_LAST]),
    .ar_hold     (ar_hold),
    .wr_in_valid (wr_out_valid[CHAIN_LAST]),
    .wr_in_line  (wr_out_line[CHAIN_LAST]),
    .wr_in_id    (wr_out_id[CHAIN_LAST]),
    .wr_in_strb  (wr_out_strb[CHAIN_LAST]),
    .wr_in_data  (wr_out_data[CHAIN_LAST]),
    .wr_hold     (wr_hold),
    .rd_valid    (rd_valid),
    .rd_slot     (rd_slot),
    .rd_data     (rd_data),
    .rd_credit   (rd_credit),
    .bresp_valid (bresp_valid),
    .bresp_slot  (bresp_slot),
    .rd_error    (rd_error),
    .wr_error    (wr_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  // register port
  logic         key_valid;
  logic [4:0]   key_index;
  logic [92:0]  key_data;
  logic [7:0]   close_age;

  reg_block u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_arst_n (rst_n),
    .test_mode   (test_mode),
    .reg_clk     (reg_clk),
    .reg_rst_n   (port_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .open_count  (open_count),
    .count_error (count_error),
    .cpl_event   (cpl_event),
    .drop_event  (drop_beat),
    .reject_add  (reject_add),
    .rd_error    (rd_error),
    .wr_error    (wr_error),
    .close_age   (close_age),
    .key_valid   (key_valid),
    .key_index   (key_index),
    .key_data    (key_data)
  );

  // TAP and memory BIST
  logic         mbist_request;
  logic         mbist_done;
  logic [279:0] mbist_result;
  logic         bist_start;
  logic         bist_shift;
  logic [7:0]   bist_done;
  logic [7:0]   bist_sin;
  logic [7:0]   bist_sout;

  tap_ctrl u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_result  (mbist_result)
  );

  mbist_top u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request    (mbist_request),
    .done       (mbist_done),
    .result     (mbist_result),
    .bist_start (bist_start),
    .slice_done (bist_done),
    .bist_shift (bist_shift),
    .bist_sout  (bist_sout[7])
  );

  // result chain from u_slice_0 to u_slice_7, so u_slice_0 lands in the low bits
  logic bist_hop;

  assign bist_sin[0] = 1'b0;

  for (genvar slice = 1; slice < 8; slice++) begin : g_bist_chain
    if (slice != 5) begin : g_direct
      assign bist_sin[slice] = bist_sout[slice - 1];
    end
  end

  // The hop from the long arm's east end to the short arm is too long for
  // one cycle, so it takes a stage of its own, which mbist_top shifts past.
  always_ff @(posedge clk) begin
    if (!core_rst_n)     bist_hop <= 1'b0;
    else if (bist_shift) bist_hop <= bist_sout[4];
  end

  assign bist_sin[5] = bist_hop;

  // the flow stitches the chains and gates scan_out with test_mode
  logic [7:0][7:0] unused_slice_scan_out;

  assign scan_out = '0;

  // slices
  amo_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[0]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[0]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[0]),
    .ar_in_line     (ar_in_line[0]),
    .ar_in_id       (ar_in_id[0]),
    .ar_out_valid   (ar_out_valid[0]),
    .ar_out_line    (ar_out_line[0]),
    .ar_out_id      (ar_out_id[0]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[0]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[0]),
    .wr_in_valid    (wr_in_valid[0]),
    .wr_in_line     (wr_in_line[0]),
    .wr_in_id       (wr_in_id[0]),
    .wr_in_strb     (wr_in_strb[0]),
    .wr_in_data     (wr_in_data[0]),
    .wr_out_valid   (wr_out_valid[0]),
    .wr_out_line    (wr_out_line[0]),
    .wr_out_id      (wr_out_id[0]),
    .wr_out_strb    (wr_out_strb[0]),
    .wr_out_data    (wr_out_data[0]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[0]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[0]),
    .ret_in_ready   (ret_in_ready[0]),
    .ret_in_tag     (ret_in_tag[0]),
    .ret_in_count   (ret_in_count[0]),
    .ret_in_errors  (ret_in_errors[0]),
    .ret_out_valid  (ret_out_valid[0]),
    .ret_out_ready  (ret_out_ready[0]),
    .ret_out_tag    (ret_out_tag[0]),
    .ret_out_count  (ret_out_count[0]),
    .ret_out_errors (ret_out_errors[0]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[0]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[0]),
    .bist_sout      (bist_sout[0]),
    .slice_id       (3'd0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (unused_slice_scan_out[0])
  );

  amo_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[1]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[1]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[1]),
    .ar_in_line     (ar_in_line[1]),
    .ar_in_id       (ar_in_id[1]),
    .ar_out_valid   (ar_out_valid[1]),
    .ar_out_line    (ar_out_line[1]),
    .ar_out_id      (ar_out_id[1]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[1]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[1]),
    .wr_in_valid    (wr_in_valid[1]),
    .wr_in_line     (wr_in_line[1]),
    .wr_in_id       (wr_in_id[1]),
    .wr_in_strb     (wr_in_strb[1]),
    .wr_in_data     (wr_in_data[1]),
    .wr_out_valid   (wr_out_valid[1]),
    .wr_out_line    (wr_out_line[1]),
    .wr_out_id      (wr_out_id[1]),
    .wr_out_strb    (wr_out_strb[1]),
    .wr_out_data    (wr_out_data[1]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[1]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[1]),
    .ret_in_ready   (ret_in_ready[1]),
    .ret_in_tag     (ret_in_tag[1]),
    .ret_in_count   (ret_in_count[1]),
    .ret_in_errors  (ret_in_errors[1]),
    .ret_out_valid  (ret_out_valid[1]),
    .ret_out_ready  (ret_out_ready[1]),
    .ret_out_tag    (ret_out_tag[1]),
    .ret_out_count  (ret_out_count[1]),
    .ret_out_errors (ret_out_errors[1]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[1]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[1]),
    .bist_sout      (bist_sout[1]),
    .slice_id       (3'd1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (unused_slice_scan_out[1])
  );

  amo_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[2]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[2]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[2]),
    .ar_in_line     (ar_in_line[2]),
    .ar_in_id       (ar_in_id[2]),
    .ar_out_valid   (ar_out_valid[2]),
    .ar_out_line    (ar_out_line[2]),
    .ar_out_id      (ar_out_id[2]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[2]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[2]),
    .wr_in_valid    (wr_in_valid[2]),
    .wr_in_line     (wr_in_line[2]),
    .wr_in_id       (wr_in_id[2]),
    .wr_in_strb     (wr_in_strb[2]),
    .wr_in_data     (wr_in_data[2]),
    .wr_out_valid   (wr_out_valid[2]),
    .wr_out_line    (wr_out_line[2]),
    .wr_out_id      (wr_out_id[2]),
    .wr_out_strb    (wr_out_strb[2]),
    .wr_out_data    (wr_out_data[2]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[2]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[2]),
    .ret_in_ready   (ret_in_ready[2]),
    .ret_in_tag     (ret_in_tag[2]),
    .ret_in_count   (ret_in_count[2]),
    .ret_in_errors  (ret_in_errors[2]),
    .ret_out_valid  (ret_out_valid[2]),
    .ret_out_ready  (ret_out_ready[2]),
    .ret_out_tag    (ret_out_tag[2]),
    .ret_out_count  (ret_out_count[2]),
    .ret_out_errors (ret_out_errors[2]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[2]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[2]),
    .bist_sout      (bist_sout[2]),
    .slice_id       (3'd2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (unused_slice_scan_out[2])
  );

  amo_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[3]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[3]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[3]),
    .ar_in_line     (ar_in_line[3]),
    .ar_in_id       (ar_in_id[3]),
    .ar_out_valid   (ar_out_valid[3]),
    .ar_out_line    (ar_out_line[3]),
    .ar_out_id      (ar_out_id[3]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[3]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[3]),
    .wr_in_valid    (wr_in_valid[3]),
    .wr_in_line     (wr_in_line[3]),
    .wr_in_id       (wr_in_id[3]),
    .wr_in_strb     (wr_in_strb[3]),
    .wr_in_data     (wr_in_data[3]),
    .wr_out_valid   (wr_out_valid[3]),
    .wr_out_line    (wr_out_line[3]),
    .wr_out_id      (wr_out_id[3]),
    .wr_out_strb    (wr_out_strb[3]),
    .wr_out_data    (wr_out_data[3]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[3]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[3]),
    .ret_in_ready   (ret_in_ready[3]),
    .ret_in_tag     (ret_in_tag[3]),
    .ret_in_count   (ret_in_count[3]),
    .ret_in_errors  (ret_in_errors[3]),
    .ret_out_valid  (ret_out_valid[3]),
    .ret_out_ready  (ret_out_ready[3]),
    .ret_out_tag    (ret_out_tag[3]),
    .ret_out_count  (ret_out_count[3]),
    .ret_out_errors (ret_out_errors[3]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[3]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[3]),
    .bist_sout      (bist_sout[3]),
    .slice_id       (3'd3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (unused_slice_scan_out[3])
  );

  amo_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[4]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[4]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[4]),
    .ar_in_line     (ar_in_line[4]),
    .ar_in_id       (ar_in_id[4]),
    .ar_out_valid   (ar_out_valid[4]),
    .ar_out_line    (ar_out_line[4]),
    .ar_out_id      (ar_out_id[4]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[4]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[4]),
    .wr_in_valid    (wr_in_valid[4]),
    .wr_in_line     (wr_in_line[4]),
    .wr_in_id       (wr_in_id[4]),
    .wr_in_strb     (wr_in_strb[4]),
    .wr_in_data     (wr_in_data[4]),
    .wr_out_valid   (wr_out_valid[4]),
    .wr_out_line    (wr_out_line[4]),
    .wr_out_id      (wr_out_id[4]),
    .wr_out_strb    (wr_out_strb[4]),
    .wr_out_data    (wr_out_data[4]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[4]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[4]),
    .ret_in_ready   (ret_in_ready[4]),
    .ret_in_tag     (ret_in_tag[4]),
    .ret_in_count   (ret_in_count[4]),
    .ret_in_errors  (ret_in_errors[4]),
    .ret_out_valid  (ret_out_valid[4]),
    .ret_out_ready  (ret_out_ready[4]),
    .ret_out_tag    (ret_out_tag[4]),
    .ret_out_count  (ret_out_count[4]),
    .ret_out_errors (ret_out_errors[4]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[4]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[4]),
    .bist_sout      (bist_sout[4]),
    .slice_id       (3'd4),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (unused_slice_scan_out[4])
  );

  amo_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[5]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[5]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[5]),
    .ar_in_line     (ar_in_line[5]),
    .ar_in_id       (ar_in_id[5]),
    .ar_out_valid   (ar_out_valid[5]),
    .ar_out_line    (ar_out_line[5]),
    .ar_out_id      (ar_out_id[5]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[5]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[5]),
    .wr_in_valid    (wr_in_valid[5]),
    .wr_in_line     (wr_in_line[5]),
    .wr_in_id       (wr_in_id[5]),
    .wr_in_strb     (wr_in_strb[5]),
    .wr_in_data     (wr_in_data[5]),
    .wr_out_valid   (wr_out_valid[5]),
    .wr_out_line    (wr_out_line[5]),
    .wr_out_id      (wr_out_id[5]),
    .wr_out_strb    (wr_out_strb[5]),
    .wr_out_data    (wr_out_data[5]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[5]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[5]),
    .ret_in_ready   (ret_in_ready[5]),
    .ret_in_tag     (ret_in_tag[5]),
    .ret_in_count   (ret_in_count[5]),
    .ret_in_errors  (ret_in_errors[5]),
    .ret_out_valid  (ret_out_valid[5]),
    .ret_out_ready  (ret_out_ready[5]),
    .ret_out_tag    (ret_out_tag[5]),
    .ret_out_count  (ret_out_count[5]),
    .ret_out_errors (ret_out_errors[5]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[5]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[5]),
    .bist_sout      (bist_sout[5]),
    .slice_id       (3'd5),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:40]),
    .scan_out       (unused_slice_scan_out[5])
  );

  amo_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[6]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[6]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[6]),
    .ar_in_line     (ar_in_line[6]),
    .ar_in_id       (ar_in_id[6]),
    .ar_out_valid   (ar_out_valid[6]),
    .ar_out_line    (ar_out_line[6]),
    .ar_out_id      (ar_out_id[6]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[6]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[6]),
    .wr_in_valid    (wr_in_valid[6]),
    .wr_in_line     (wr_in_line[6]),
    .wr_in_id       (wr_in_id[6]),
    .wr_in_strb     (wr_in_strb[6]),
    .wr_in_data     (wr_in_data[6]),
    .wr_out_valid   (wr_out_valid[6]),
    .wr_out_line    (wr_out_line[6]),
    .wr_out_id      (wr_out_id[6]),
    .wr_out_strb    (wr_out_strb[6]),
    .wr_out_data    (wr_out_data[6]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[6]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[6]),
    .ret_in_ready   (ret_in_ready[6]),
    .ret_in_tag     (ret_in_tag[6]),
    .ret_in_count   (ret_in_count[6]),
    .ret_in_errors  (ret_in_errors[6]),
    .ret_out_valid  (ret_out_valid[6]),
    .ret_out_ready  (ret_out_ready[6]),
    .ret_out_tag    (ret_out_tag[6]),
    .ret_out_count  (ret_out_count[6]),
    .ret_out_errors (ret_out_errors[6]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[6]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[6]),
    .bist_sout      (bist_sout[6]),
    .slice_id       (3'd6),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:48]),
    .scan_out       (unused_slice_scan_out[6])
  );

  amo_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .el_group       (el_group),
    .el_last        (el_last),
    .el_tag         (el_tag),
    .el_op          (el_op),
    .el_key         (el_key),
    .el_valid       (el_valid[7]),
    .el_line        (el_line),
    .el_word        (el_word),
    .el_bad         (el_bad),
    .el_operand     (el_operand),
    .el_credit      (el_credit[7]),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .close_age      (close_age),
    .ar_in_valid    (ar_in_valid[7]),
    .ar_in_line     (ar_in_line[7]),
    .ar_in_id       (ar_in_id[7]),
    .ar_out_valid   (ar_out_valid[7]),
    .ar_out_line    (ar_out_line[7]),
    .ar_out_id      (ar_out_id[7]),
    .ar_hold        (ar_hold),
    .rd_valid       (rd_valid[7]),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit[7]),
    .wr_in_valid    (wr_in_valid[7]),
    .wr_in_line     (wr_in_line[7]),
    .wr_in_id       (wr_in_id[7]),
    .wr_in_strb     (wr_in_strb[7]),
    .wr_in_data     (wr_in_data[7]),
    .wr_out_valid   (wr_out_valid[7]),
    .wr_out_line    (wr_out_line[7]),
    .wr_out_id      (wr_out_id[7]),
    .wr_out_strb    (wr_out_strb[7]),
    .wr_out_data    (wr_out_data[7]),
    .wr_hold        (wr_hold),
    .bresp_valid    (bresp_valid[7]),
    .bresp_slot     (bresp_slot),
    .ret_in_valid   (ret_in_valid[7]),
    .ret_in_ready   (ret_in_ready[7]),
    .ret_in_tag     (ret_in_tag[7]),
    .ret_in_count   (ret_in_count[7]),
    .ret_in_errors  (ret_in_errors[7]),
    .ret_out_valid  (ret_out_valid[7]),
    .ret_out_ready  (ret_out_ready[7]),
    .ret_out_tag    (ret_out_tag[7]),
    .ret_out_count  (ret_out_count[7]),
    .ret_out_errors (ret_out_errors[7]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[7]),
    .bist_shift     (bist_shift),
    .bist_sin       (bist_sin[7]),
    .bist_sout      (bist_sout[7]),
    .slice_id       (3'd7),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:56]),
    .scan_out       (unused_slice_scan_out[7])
  );

endmodule
