module request_queue #(
  parameter int WIDTH = 51
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             hold,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_load,
  input  logic             pop
);

  // the head register drives the port, two more entries stand behind it
  logic [1:0] stored;
  logic       write_ptr;
  logic       read_ptr;
  logic       take;
  logic       head_free;
  logic       from_store;
  logic       store_write;
  logic       store_read;
  logic       head_stays;
  logic [1:0] kept;

  logic [WIDTH-1:0] slot [2];

  assign take = in_valid & ~hold;
  assign head_free = ~head_valid | pop;
  assign from_store = stored != 2'd0;
  assign head_load = head_free & (from_store | take);
  assign store_read = head_free & from_store;
  assign store_write = take & ~(head_free & ~from_store);

  // entries left before this cycle's arrival, which is already past the hold
  assign head_stays = head_valid & ~pop;
  assign kept = 2'(head_stays) + stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      hold <= 1'b0;
    end else begin
      head_valid <= head_load | ~head_free;
      stored <= stored + 2'(store_write) - 2'(store_read);
      write_ptr <= write_ptr ^ store_write;
      read_ptr <= read_ptr ^ store_read;
      hold <= kept >= 2'd2;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    localparam logic INDEX = 1'(index);

    logic             slot_clk;
    logic [WIDTH-1:0] contents;

    clock_gate u_gate (
      .clk     (clk),
      .en      (store_write & (write_ptr == INDEX)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      contents <= in_data;
    end

    assign slot[index] = contents;
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= from_store ? slot[read_ptr] : in_data;
  end

endmodule
