module slice_mbist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       done,
  input  logic       shift,
  input  logic       sin,
  output logic       sout,

  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [5:0] bist_addr,
  output logic       bist_bg,
  output logic       bist_check,
  input  logic [4:0] bist_fail
);

  // March C- elements, in order
  localparam logic [2:0] UP_W0    = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DN_R0_W1 = 3'd3;
  localparam logic [2:0] DN_R1_W0 = 3'd4;
  localparam logic [2:0] R0       = 3'd5;

  localparam int MACROS = 5;
  localparam int FIELD = 7;

  logic                      running;
  logic                      tail;
  logic [2:0]                element;
  logic                      phase;
  logic [5:0]                addr;
  logic [5:0]                read_addr;
  logic [5:0]                checked_addr;
  logic                      check_q;
  logic [MACROS*FIELD-1:0]   result;

  logic down;
  logic first_addr;
  logic last_addr;
  logic read_op;
  logic read_bg;

  // element decode
  assign down       = (element == DN_R0_W1) || (element == DN_R1_W0);
  assign first_addr = down ? (addr == 6'd63) : (addr == 6'd0);
  assign last_addr  = down ? (addr == 6'd0)  : (addr == 6'd63);
  assign read_bg    = (element == UP_R1_W0) || (element == DN_R1_W0);
  assign read_op    = running && !tail && (element == R0 || (element != UP_W0 && !phase));

  // Each read is checked in the next read cycle, or in the tail cycle after
  // the last read of an element, while rdata still holds it. The write in
  // between carries the inverse background, so it cannot take the check.
  assign bist_en    = running;
  assign bist_ce    = running && !tail;
  assign bist_we    = running && !tail && !read_op;
  assign bist_addr  = addr;
  assign bist_bg    = read_bg ^ phase;
  assign bist_check = running && (tail || (read_op && !first_addr));

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      tail    <= 1'b0;
      element <= UP_W0;
      phase   <= 1'b0;
      addr    <= '0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      tail    <= 1'b0;
      element <= UP_W0;
      phase   <= 1'b0;
      addr    <= '0;
    end else if (running) begin
      if (tail) begin
        tail <= 1'b0;
        if (element == R0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end else begin
          element <= element + 3'd1;
          addr    <= (element == UP_R1_W0 || element == DN_R0_W1) ? 6'd63 : 6'd0;
        end
      end else if (element != UP_W0 && element != R0 && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_addr) begin
          addr <= down ? addr - 6'd1 : addr + 6'd1;
        end else if (element == UP_W0) begin
          element <= UP_R0_W1;
          addr    <= 6'd0;
        end else begin
          tail <= 1'b1;
        end
      end
    end
  end

  // address of the read under check
  always_ff @(posedge clk) begin
    if (read_op)    read_addr <= addr;
    if (bist_check) checked_addr <= read_addr;
  end

  always_ff @(posedge clk) begin
    check_q <= rst_n && !start && bist_check;
  end

  // fail and first failing address per macro, shifted out msb first
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      result <= '0;
    end else if (shift) begin
      result <= {result[MACROS*FIELD-2:0], sin};
    end else if (check_q) begin
      for (int j = 0; j < MACROS; j++) begin
        if (bist_fail[j] && !result[FIELD*j]) result[FIELD*j +: FIELD] <= {checked_addr, 1'b1};
      end
    end
  end

  assign sout = result[MACROS*FIELD-1];

endmodule
