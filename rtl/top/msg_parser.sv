module msg_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic         msg_first,
  input  logic [511:0] msg_data,

  output logic         drop_beat,
  output logic         hdr_take,
  output logic [15:0]  hdr_msg_id,
  output logic [3:0]   hdr_count,
  output logic         hdr_invalid,
  input  logic [5:0]   hdr_tag,
  input  logic [6:0]   open_count,

  output logic         grp_valid,
  input  logic         grp_issue,
  output logic         grp_last,
  output logic [5:0]   grp_tag,
  output logic [2:0]   grp_op,
  output logic [12:0]  grp_key,
  output logic [3:0]   grp_lanes,
  output logic [11:0]  grp_hash,
  output logic [167:0] grp_line,
  output logic [11:0]  grp_word,
  output logic [3:0]   grp_bad,
  output logic [255:0] grp_operand
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    ADDRESS,
    OPERAND
  } phase_t;

  function automatic logic opcode_invalid(input logic [3:0] opcode);
    return opcode > 4'd6;
  endfunction

  function automatic logic [2:0] line_hash(input logic [41:0] line);
    logic [2:0] hash;
    hash = '0;
    for (int group = 0; group < 14; group++) begin
      hash = hash ^ line[3*group +: 3];
    end
    return hash;
  endfunction

  phase_t     phase;
  phase_t     phase_next;
  logic       ready_q;
  logic       beat;
  logic       beat_next;
  logic       stream_buf;
  logic       ready_next;

  logic [5:0]  msg_tag [2];
  logic [3:0]  msg_opcode [2];
  logic [12:0] msg_key [2];
  logic [3:0]  msg_count [2];

  logic [1:0] busy;
  logic [1:0] busy_next;
  logic [1:0] armed;
  logic [1:0] armed_next;
  logic       first_full;
  logic       first_full_next;
  logic       second_full;
  logic       second_full_next;

  logic       issue_buf;
  logic [1:0] issue_group;

  // stream side
  logic take;
  logic header_take;
  logic address_take;
  logic operand_take;
  logic stream_invalid;
  logic last_beat;

  // the reset also clears msg_ready at once, not only at the next edge
  assign msg_ready = ready_q & rst_n;
  assign take = msg_valid & msg_ready;
  assign header_take = take & (phase == WAIT_HEADER) & msg_first;
  assign drop_beat = take & (phase == WAIT_HEADER) & ~msg_first;
  assign address_take = take & (phase == ADDRESS);
  assign operand_take = take & (phase == OPERAND);

  assign stream_invalid = opcode_invalid(msg_opcode[stream_buf]);
  assign last_beat = beat == msg_count[stream_buf][3];

  assign hdr_take = header_take;
  assign hdr_msg_id = msg_data[47:32];
  assign hdr_count = msg_data[7:4];
  assign hdr_invalid = opcode_invalid(msg_data[3:0]);

  always_comb begin
    phase_next = phase;
    beat_next = beat;
    case (phase)
      WAIT_HEADER: begin
        if (header_take) begin
          phase_next = ADDRESS;
          beat_next = 1'b0;
        end
      end
      ADDRESS: begin
        if (address_take) begin
          phase_next = last_beat ? OPERAND : ADDRESS;
          beat_next = ~last_beat;
        end
      end
      OPERAND: begin
        if (operand_take) begin
          phase_next = last_beat ? WAIT_HEADER : OPERAND;
          beat_next = ~last_beat;
        end
      end
      default: begin
        phase_next = WAIT_HEADER;
        beat_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAIT_HEADER;
      beat <= 1'b0;
      stream_buf <= 1'b1;
    end else begin
      phase <= phase_next;
      beat <= beat_next;
      if (header_take) begin
        stream_buf <= ~stream_buf;
      end
    end
  end

  // message records
  always_ff @(posedge clk) begin
    if (header_take) begin
      msg_tag[~stream_buf] <= hdr_tag;
      msg_opcode[~stream_buf] <= msg_data[3:0];
      msg_key[~stream_buf] <= msg_data[20:8];
      msg_count[~stream_buf] <= msg_data[7:4];
    end
  end

  // address buffers, one gated bank per buffer and beat
  logic [7:0][48:0]      beat_entry;
  logic [3:0][7:0][48:0] addr_store;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [63:0] address;
    logic        bad;

    assign address = msg_data[64*lane +: 64];
    assign bad = (|address[63:48]) | (|address[2:0]);
    assign beat_entry[lane] = {line_hash(address[47:6]), bad, address[5:3], address[47:6]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_addr_bank
    localparam logic BANK_BUF = 1'(bank / 2);
    localparam logic BANK_BEAT = 1'(bank % 2);

    logic             bank_clk;
    logic [7:0][48:0] entries;

    clock_gate u_gate (
      .clk     (clk),
      .en      (address_take & (stream_buf == BANK_BUF) & (beat == BANK_BEAT)),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      entries <= beat_entry;
    end

    assign addr_store[bank] = entries;
  end

  // operand beats
  logic         load_first;
  logic         load_second;
  logic         first_clk;
  logic         second_clk;
  logic [511:0] first_beat;
  logic [511:0] second_beat;

  assign load_first = operand_take & ~beat & ~stream_invalid;
  assign load_second = operand_take & beat & ~stream_invalid;

  clock_gate u_first_gate (
    .clk     (clk),
    .en      (load_first),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_second_gate (
    .clk     (clk),
    .en      (load_second),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= msg_data;
  end

  always_ff @(posedge second_clk) begin
    second_beat <= msg_data;
  end

  // issue side
  logic [3:0]       cur_count;
  logic             cur_invalid;
  logic             last_group;
  logic             operands_ready;
  logic [7:0][48:0] issue_beat;
  logic [511:0]     issue_operands;

  assign cur_count = msg_count[issue_buf];
  assign cur_invalid = opcode_invalid(msg_opcode[issue_buf]);
  assign last_group = cur_invalid | (issue_group == cur_count[3:2]);
  assign operands_ready = cur_invalid | (issue_group[1] ? second_full : first_full);

  assign grp_valid = armed[issue_buf] & operands_ready;
  assign grp_last = last_group;
  assign grp_tag = msg_tag[issue_buf];
  assign grp_op = msg_opcode[issue_buf][2:0];
  assign grp_key = msg_key[issue_buf];

  assign issue_beat = addr_store[{issue_buf, issue_group[1]}];
  assign issue_operands = issue_group[1] ? second_beat : first_beat;
  assign grp_operand = issue_group[0] ? issue_operands[511:256] : issue_operands[255:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_issue_lane
    logic [48:0] entry;

    assign entry = issue_group[0] ? issue_beat[lane + 4] : issue_beat[lane];
    assign grp_lanes[lane] = ~cur_invalid & ({issue_group, 2'(lane)} <= cur_count);
    assign grp_hash[3*lane +: 3] = entry[48:46];
    assign grp_bad[lane] = entry[45];
    assign grp_word[3*lane +: 3] = entry[44:42];
    assign grp_line[42*lane +: 42] = entry[41:0];
  end

  // buffer and operand ownership
  logic issue_last;
  logic group_frees;
  logic release_first;
  logic release_second;

  assign issue_last = grp_issue & last_group;
  assign group_frees = grp_issue & ~cur_invalid & (issue_group[0] | last_group);
  assign release_first = group_frees & ~issue_group[1];
  assign release_second = group_frees & issue_group[1];

  assign first_full_next = (first_full & ~release_first) | load_first;
  assign second_full_next = (second_full & ~release_second) | load_second;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_state
    localparam logic BUFFER = 1'(buffer);

    assign busy_next[buffer] = (busy[buffer] & ~(issue_last & (issue_buf == BUFFER)))
                             | (header_take & (stream_buf != BUFFER));
    assign armed_next[buffer] = (armed[buffer] & ~(issue_last & (issue_buf == BUFFER)))
                              | (operand_take & ~beat & (stream_buf == BUFFER));
  end

  // msg_ready is registered, so it is computed for the next cycle from the next state
  always_comb begin
    case (phase_next)
      WAIT_HEADER: ready_next = ~busy_next[~stream_buf] & (open_count != 7'd64);
      OPERAND:     ready_next = stream_invalid | (beat_next ? ~second_full_next : ~first_full_next);
      default:     ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      armed <= '0;
      first_full <= 1'b0;
      second_full <= 1'b0;
      issue_buf <= 1'b0;
      issue_group <= '0;
      ready_q <= 1'b0;
    end else begin
      busy <= busy_next;
      armed <= armed_next;
      first_full <= first_full_next;
      second_full <= second_full_next;
      ready_q <= ready_next;
      if (grp_issue) begin
        issue_buf <= issue_buf ^ last_group;
        issue_group <= last_group ? 2'd0 : issue_group + 2'd1;
      end
    end
  end

endmodule
