module rmw_engine #(
  parameter int ALU_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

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

  input  logic         ar_ready,
  input  logic [5:0]   ar_slot,
  input  logic [41:0]  ar_line,
  output logic         ar_issue,
  output logic         rmw_done,
  output logic [5:0]   rmw_slot,
  output logic         rmw_direct,
  input  logic         park_ready,
  input  logic [5:0]   park_slot,
  output logic         park_take,
  output logic         free_valid,
  output logic [5:0]   free_slot,

  output logic [5:0]   view_slot,
  input  logic [41:0]  view_line,
  input  logic [2:0]   view_op,
  input  logic [7:0]   view_mask,

  output logic         engine_req,
  output logic         engine_busy,
  output logic [1:0]   engine_bank,
  output logic [1:0]   engine_keep,
  output logic         engine_we,
  output logic         engine_stores,
  output logic [5:0]   engine_slot,
  output logic [511:0] engine_wdata,
  input  logic         engine_grant,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata
);

  localparam int LANES = (ALU_LANES >= 8) ? 8 : 4;
  localparam int PASSES = 8 / LANES;
  localparam int READ_GAP = PASSES + 1;

  typedef enum logic {
    IDLE,
    PASS
  } phase_t;

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= bresp_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= bresp_slot;
  end

  // read data buffer
  logic             buffer_write;
  logic             buffer_read;
  logic [1:0]       buffer_full;
  logic [5:0]       buffer_slot [2];
  logic [7:0][63:0] buffer_data [2];
  logic [1:0]       buffer_clk;
  logic             buffer_pop;
  logic             buffer_valid;
  logic [5:0]       head_slot;
  logic [7:0][63:0] head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_full <= '0;
      rd_credit <= 1'b0;
    end else begin
      buffer_write <= buffer_write ^ rd_valid;
      buffer_read <= buffer_read ^ buffer_pop;
      buffer_full <= (buffer_full | (rd_valid ? 2'(1) << buffer_write : 2'd0))
                   & ~(buffer_pop ? 2'(1) << buffer_read : 2'd0);
      rd_credit <= buffer_pop;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    clock_gate u_buffer_gate (
      .clk     (clk),
      .en      (rd_valid && (buffer_write == 1'(entry))),
      .test_en (scan_en),
      .gclk    (buffer_clk[entry])
    );

    logic [5:0]   slot;
    logic [511:0] data;

    always_ff @(posedge buffer_clk[entry]) begin
      slot <= rd_slot;
      data <= rd_data;
    end

    assign buffer_slot[entry] = slot;
    assign buffer_data[entry] = data;
  end

  assign buffer_valid = buffer_full[buffer_read];
  assign head_slot = buffer_slot[buffer_read];
  assign head_data = buffer_data[buffer_read];

  // sequencer
  // A line is read from both banks in the grant cycle, and the ALU result is
  // taken in the next cycle, or half by half in two cycles with four lanes.
  // It goes straight into the write register when that is free at the grant,
  // and is otherwise parked in the banks.
  phase_t      phase;
  logic        pass_index;
  logic        last_pass;
  logic [5:0]  current_slot;
  logic [2:0]  current_op;
  logic [7:0]  current_mask;
  logic        current_direct;
  logic        direct_grant;
  logic        park_capture;
  logic [5:0]  park_slot_held;
  logic        write_full;
  logic        write_issue;
  logic [5:0]  write_slot;
  logic        park_want;
  logic        rmw_want;

  assign last_pass = (PASSES == 1) || pass_index;
  assign park_want = park_ready && (!write_full || write_issue) && !park_capture;
  assign park_take = engine_grant && park_want;
  assign rmw_want = (phase == IDLE) && buffer_valid && !park_want && !park_capture;
  assign direct_grant = engine_grant && !park_want && !write_full;

  // The slot read port serves the parked line being captured, else the head
  // of the read buffer. The read chain has a port of its own.
  assign view_slot = park_capture ? park_slot_held : head_slot;

  assign engine_req = (phase == IDLE) && (park_want || rmw_want);
  assign engine_busy = (phase == PASS);
  assign engine_we = (phase == PASS) && !current_direct;
  assign engine_stores = rmw_want && write_full;

  always_comb begin
    if (phase == PASS) begin
      engine_slot = current_slot;
    end else if (park_want) begin
      engine_slot = park_slot;
    end else begin
      engine_slot = head_slot;
    end
  end

  always_comb begin
    if (phase == PASS && current_direct) begin
      engine_bank = 2'b00;
    end else if (phase != PASS || PASSES == 1) begin
      engine_bank = 2'b11;
    end else begin
      engine_bank = pass_index ? 2'b10 : 2'b01;
    end
  end

  // A staging read may start in a pass on a bank that the engine neither
  // accesses now nor reads in a later pass. Its data appears only after the
  // edge, so the pass in progress still sees the staged line. Both banks are
  // kept while a second beat waits, because the element would then hold off
  // the next grant until the staging loop drains.
  always_comb begin
    if (&buffer_full) begin
      engine_keep = 2'b11;
    end else if (phase == PASS && !last_pass) begin
      engine_keep = engine_bank | 2'b10;
    end else begin
      engine_keep = engine_bank;
    end
  end

  assign buffer_pop = (phase == PASS) && last_pass;
  assign rmw_done = buffer_pop;
  assign rmw_slot = current_slot;
  assign rmw_direct = current_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass_index <= 1'b0;
      park_capture <= 1'b0;
      current_direct <= 1'b0;
    end else begin
      park_capture <= engine_grant && park_want;
      if (phase == IDLE) begin
        if (engine_grant && !park_want) begin
          phase <= PASS;
          pass_index <= 1'b0;
          current_direct <= !write_full;
        end
      end else if (last_pass) begin
        phase <= IDLE;
      end else begin
        pass_index <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_grant && park_want) begin
      park_slot_held <= park_slot;
    end
    if (engine_grant && !park_want) begin
      current_slot <= head_slot;
      current_op <= view_op;
      current_mask <= view_mask;
    end
  end

  // ALU lanes
  // Five to seven lanes would still need two passes, so only four are built
  // for them. Lane l takes word l, and word 4 + l in the second pass.
  logic [7:0][63:0]       staged_line;
  logic [LANES-1:0][63:0] lane_result;

  assign staged_line = {bank1_rdata, bank0_rdata};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_alu
    logic [2:0]  word;
    logic [63:0] combined;

    if (PASSES == 1) begin : g_one
      assign word = 3'(lane);
    end else begin : g_two
      assign word = {pass_index, 2'(lane)};
    end

    alu_lane u_alu (
      .op       (current_op),
      .old_word (head_data[word]),
      .operand  (staged_line[word]),
      .result   (combined)
    );

    assign lane_result[lane] = current_mask[word] ? combined : head_data[word];
  end

  assign engine_wdata = {lane_result[LANES-1 -: 4], lane_result[3:0]};

  // write register
  // A direct result takes the register from its grant, so write_full stays
  // low over the passes and rises with the last one.
  logic [255:0] write_low;
  logic [255:0] write_high;
  logic [41:0]  write_line;
  logic [7:0]   write_mask;
  logic         write_clk;
  logic         direct_low;
  logic         direct_high;
  logic         low_clk;
  logic         high_clk;

  assign direct_low = (phase == PASS) && current_direct && !pass_index;
  assign direct_high = (phase == PASS) && current_direct && last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_full <= 1'b0;
    end else if (park_capture || direct_high) begin
      write_full <= 1'b1;
    end else if (write_issue) begin
      write_full <= 1'b0;
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (park_capture || direct_grant),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_line <= view_line;
    write_mask <= view_mask;
    write_slot <= park_capture ? park_slot_held : head_slot;
  end

  clock_gate u_low_gate (
    .clk     (clk),
    .en      (park_capture || direct_low),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= park_capture ? bank0_rdata : engine_wdata[255:0];
  end

  clock_gate u_high_gate (
    .clk     (clk),
    .en      (park_capture || direct_high),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    write_high <= park_capture ? bank1_rdata : engine_wdata[511:256];
  end

  // request chain turns
  // A request entered at chain position p in chain cycle t stays in wave
  // t - p, and each wave of a 16-wave frame belongs to one position. A slice
  // inserts its own request only into a wave of its own or of a position
  // ahead of it, which that position has left empty, so every position keeps
  // a share. Every position owns two waves, and the owners fall from 7 to 0
  // along the frame, so a position meets its own wave before the waves left
  // over ahead of it and is not kept from its own by a leftover just taken.
  localparam logic [15:0][2:0] WAVE_OWNER = {
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7,
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7
  };

  logic [2:0] position;

  always_comb begin
    case (slice_id)
      3'd5:    position = 3'd0;
      3'd0:    position = 3'd1;
      3'd6:    position = 3'd2;
      3'd1:    position = 3'd3;
      3'd7:    position = 3'd4;
      3'd2:    position = 3'd5;
      3'd3:    position = 3'd6;
      default: position = 3'd7;
    endcase
  end

  logic [3:0] ar_time;
  logic [3:0] wr_time;
  logic [3:0] ar_wave;
  logic [3:0] wr_wave;
  logic       ar_turn;
  logic       wr_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_time <= '0;
      wr_time <= '0;
    end else begin
      if (!ar_hold) begin
        ar_time <= ar_time + 4'd1;
      end
      if (!wr_hold) begin
        wr_time <= wr_time + 4'd1;
      end
    end
  end

  // A slice whose last own request is 16 cycles old may also take an empty
  // wave of a position behind it, so that a lone request waits at most one
  // cycle. It never takes a reserved wave, one of each owner's two, where
  // bits 0 and 3 of the wave differ, so lone requests from the positions
  // ahead cannot take every wave of a position.
  logic [3:0] ar_quiet;
  logic [3:0] wr_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_quiet <= '0;
      wr_quiet <= '0;
    end else begin
      if (ar_issue) begin
        ar_quiet <= 4'd15;
      end else if (ar_quiet != '0) begin
        ar_quiet <= ar_quiet - 4'd1;
      end
      if (write_issue) begin
        wr_quiet <= 4'd15;
      end else if (wr_quiet != '0) begin
        wr_quiet <= wr_quiet - 4'd1;
      end
    end
  end

  assign ar_wave = ar_time - 4'(position);
  assign wr_wave = wr_time - 4'(position);
  assign ar_turn = (WAVE_OWNER[ar_wave] <= position) || ((ar_quiet == '0) && (ar_wave[0] == ar_wave[3]));
  assign wr_turn = (WAVE_OWNER[wr_wave] <= position) || ((wr_quiet == '0) && (wr_wave[0] == wr_wave[3]));

  // read request chain stage
  // Own reads average no more than one in READ_GAP cycles, the rate at which
  // the engine takes read data, so that beats for one slice cannot fill the
  // port's shared read buffer and stop read data for the others. The
  // allowance holds two reads, which the slice's own buffer absorbs, so a
  // slice can take a leftover wave and still its own wave just after.
  localparam int ALLOWANCE = 2 * READ_GAP;

  logic [4:0] reading_count;
  logic [2:0] read_allowance;
  logic       ar_own;

  assign ar_own = ar_ready && (reading_count < 5'd16) && (read_allowance >= 3'(READ_GAP)) && ar_turn;
  assign ar_issue = !ar_hold && !ar_in_valid && ar_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_valid <= 1'b0;
      reading_count <= '0;
      read_allowance <= 3'(ALLOWANCE);
    end else begin
      if (!ar_hold) begin
        ar_out_valid <= ar_in_valid || ar_own;
      end
      reading_count <= reading_count + 5'(ar_issue) - 5'(rmw_done);
      read_allowance <= read_allowance + 3'(read_allowance != 3'(ALLOWANCE)) - (ar_issue ? 3'(READ_GAP) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_hold && ar_in_valid) begin
      ar_out_line <= ar_in_line;
      ar_out_id <= ar_in_id;
    end else if (ar_issue) begin
      ar_out_line <= ar_line;
      ar_out_id <= {slice_id, ar_slot};
    end
  end

  // write chain stage
  logic write_own;
  logic chain_load;
  logic chain_clk;

  assign write_own = write_full && wr_turn;
  assign write_issue = !wr_hold && !wr_in_valid && write_own;
  assign chain_load = !wr_hold && (wr_in_valid || write_own);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_out_valid <= 1'b0;
    end else if (!wr_hold) begin
      wr_out_valid <= wr_in_valid || write_own;
    end
  end

  clock_gate u_chain_gate (
    .clk     (clk),
    .en      (chain_load),
    .test_en (scan_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (wr_in_valid) begin
      wr_out_line <= wr_in_line;
      wr_out_id <= wr_in_id;
      wr_out_strb <= wr_in_strb;
      wr_out_data <= wr_in_data;
    end else begin
      wr_out_line <= write_line;
      wr_out_id <= {slice_id, write_slot};
      wr_out_strb <= write_mask;
      wr_out_data <= {write_high, write_low};
    end
  end

endmodule
