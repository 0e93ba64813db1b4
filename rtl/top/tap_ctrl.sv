module tap_ctrl (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  output logic         mbist_request,
  input  logic         mbist_done,
  input  logic [279:0] mbist_result
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h1A40_E001;
  localparam int STATUS_BITS = 281;

  tap_state_t             state;
  tap_state_t             next_state;
  logic [3:0]             ir;
  logic [3:0]             ir_shift;
  logic [STATUS_BITS-1:0] dr;
  logic                   done_sync;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) state <= TEST_LOGIC_RESET;
    else         state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)    ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR) ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction is taken on the rising edge that leaves Update-IR rather
  // than on the falling edge inside it. Nothing samples it in between.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)                               ir <= IR_IDCODE;
    else if (next_state == TEST_LOGIC_RESET)   ir <= IR_IDCODE;
    else if (state == UPDATE_IR)               ir <= ir_shift;
  end

  // data registers
  // BIST done crosses into tck through two stages that trst_n clears. TCK
  // may stand still from power-up until the first scan, and stages without
  // a reset would hold what they came up with until then: a 1 there set
  // result_seen at the first TCK edge, before any run.
  logic [1:0] done_stage;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) done_stage <= 2'b00;
    else         done_stage <= {done_stage[0], mbist_done};
  end

  assign done_sync = done_stage[1];

  // The BIST result register has no reset, so MBIST_STATUS shows zeros in
  // its place until a run has finished since trst_n.
  logic result_seen;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)        result_seen <= 1'b0;
    else if (done_sync) result_seen <= 1'b1;
  end

  // All data registers share one shift register, so bypass and MBIST_START
  // use bit 0 and IDCODE bits 31:0.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr[31:0] <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr <= {(result_seen | done_sync) ? mbist_result : 280'd0, done_sync};
        default:         dr[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr[31:0] <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr <= {tdi, dr[STATUS_BITS-1:1]};
        default:         dr[0] <= tdi;
      endcase
    end
  end

  // BIST request
  // High for one TCK cycle after Update-DR, at least two clk cycles in every
  // mode. Only its rising edge starts a run, so the reset to 0 never does.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) mbist_request <= 1'b0;
    else         mbist_request <= (state == UPDATE_DR) && (ir == IR_MBIST_START) && dr[0];
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) tdo_en <= 1'b0;
    else         tdo_en <= (state == SHIFT_DR) || (state == SHIFT_IR);
  end

  always_ff @(negedge tck) begin
    tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
  end

endmodule
