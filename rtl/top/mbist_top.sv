module mbist_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  output logic         done,
  output logic [279:0] result,

  output logic         bist_start,
  input  logic [7:0]   slice_done,
  output logic         bist_shift,
  input  logic         bist_sout
);

  localparam int RESULT_BITS = 280;

  // the chain has one register between u_slice_4 and u_slice_5, which comes
  // out after the 105 bits of u_slice_7 to u_slice_5
  localparam int CHAIN_BITS = RESULT_BITS + 1;
  localparam int HOP_BIT = RESULT_BITS - 105;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_DONE,
    SHIFT
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       request_seen;
  logic [8:0] shift_count;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // This stage has no reset, so a request made during reset does not start a
  // run afterwards.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      bist_start <= 1'b0;
      bist_shift <= 1'b0;
      done       <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (request_sync && !request_seen) begin
        state      <= WAIT_CLEAR;
        bist_start <= 1'b1;
        bist_shift <= 1'b0;
        done       <= 1'b0;
      end else begin
        case (state)
          WAIT_CLEAR: if (slice_done == '0) state <= WAIT_DONE;
          WAIT_DONE: begin
            if (&slice_done) begin
              state      <= SHIFT;
              bist_shift <= 1'b1;
            end
          end
          SHIFT: begin
            if (shift_count == 9'(CHAIN_BITS - 1)) begin
              state      <= IDLE;
              bist_shift <= 1'b0;
              done       <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // result collection
  always_ff @(posedge clk) begin
    if (state != SHIFT) shift_count <= '0;
    else                shift_count <= shift_count + 9'd1;
  end

  logic [CHAIN_BITS-1:0] chain;

  // The chain has no reset. The TAP takes done through a synchronizer and the
  // result directly, so it can still read the old done for two TCK edges after
  // a core reset, and the result beside it must still be that run's.
  always_ff @(posedge clk) begin
    if (state == SHIFT) chain <= {chain[CHAIN_BITS-2:0], bist_sout};
  end

  assign result = {chain[CHAIN_BITS-1:HOP_BIT+1], chain[HOP_BIT-1:0]};

endmodule
