module open_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] close_age,

  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic       pop,

  output logic       head_valid,
  output logic [5:0] head_slot,
  output logic       head_expired,
  output logic       full
);

  // Allocation times are 9 bits wide. An entry is closed at most a few
  // cycles per older entry after close_age, so its age never wraps.
  logic [8:0] now;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [5:0] entry_slot [16];
  logic [8:0] entry_time [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      now <= now + 9'd1;
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[write_pointer] <= push_slot;
      entry_time[write_pointer] <= now;
    end
  end

  // age check
  logic [8:0] age;
  logic [8:0] limit;

  assign age = now - entry_time[read_pointer];
  assign limit = (close_age == 8'd0) ? 9'd1 : {1'b0, close_age};

  assign head_valid = (count != 5'd0);
  assign head_slot = entry_slot[read_pointer];
  assign head_expired = (age >= limit);
  assign full = count[4];

endmodule
