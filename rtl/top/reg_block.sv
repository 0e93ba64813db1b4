module reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_arst_n,
  input  logic        test_mode,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [6:0]  open_count,
  input  logic        count_error,
  input  logic        cpl_event,
  input  logic        drop_event,
  input  logic [4:0]  reject_add,
  input  logic        rd_error,
  input  logic        wr_error,

  output logic [7:0]  close_age,
  output logic        key_valid,
  output logic [4:0]  key_index,
  output logic [92:0] key_data
);

  localparam logic [31:0] BLOCK_ID = 32'h414D_0001;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_CPL_COUNT = 6'h03;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h04;
  localparam logic [5:0] ADDR_REJECT_COUNT = 6'h05;
  localparam logic [5:0] ADDR_AXI_ERROR_COUNT = 6'h06;
  localparam logic [5:0] ADDR_KEY_BASE_LO = 6'h08;
  localparam logic [5:0] ADDR_KEY_BASE_HI = 6'h09;
  localparam logic [5:0] ADDR_KEY_LIMIT_LO = 6'h0A;
  localparam logic [5:0] ADDR_KEY_LIMIT_HI = 6'h0B;
  localparam logic [5:0] ADDR_KEY_TAG = 6'h0C;
  localparam logic [5:0] ADDR_KEY_WRITE = 6'h0D;

  // register port side
  logic        req_level;
  logic        ack_level;
  logic        ack_sync;
  logic        core_ready;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] rdata_hold;
  logic        start;
  logic        take;
  logic [1:0]  unused_byte_offset;

  assign unused_byte_offset = reg_addr[1:0];

  // The core reset clears ack_level but not the synchronizer behind it, so
  // this copy of it in reg_clk ignores the acknowledge until two reg_clk edges
  // after rst_n rises. By then ack_level can only come from the access
  // carried out after the release.
  reset_sync u_core_sync (
    .clk       (reg_clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_ready)
  );

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // a new access waits for the previous acknowledge to fall
  assign start = ~req_level & reg_req & ~ack_sync & core_ready;
  assign take = req_level & ack_sync & core_ready;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= take;
      reg_rdata <= take ? rdata_hold : '0;
      if (start) begin
        req_level <= 1'b1;
      end else if (take) begin
        req_level <= 1'b0;
      end
    end
  end

  // these cross into clk and must not change during an access, so they have no reset
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr[7:2];
      hold_wdata <= reg_wdata;
    end
  end

  // core side
  logic req_sync;
  logic access;
  logic write;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign access = req_sync & ~ack_level;
  assign write = access & hold_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // registers
  logic [7:0]  ctrl_close_age;
  logic [31:0] cpl_count;
  logic [31:0] drop_count;
  logic [31:0] reject_count;
  logic [31:0] axi_error_count;
  logic [31:0] key_base_lo;
  logic [9:0]  key_base_hi;
  logic [31:0] key_limit_lo;
  logic [9:0]  key_limit_hi;
  logic [8:0]  key_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_close_age <= 8'h10;
      key_base_lo <= '0;
      key_base_hi <= '0;
      key_limit_lo <= '0;
      key_limit_hi <= '0;
      key_tag <= '0;
      key_valid <= 1'b0;
      key_index <= '0;
    end else begin
      key_valid <= write & (hold_addr == ADDR_KEY_WRITE);
      if (write) begin
        case (hold_addr)
          ADDR_CTRL:         ctrl_close_age <= hold_wdata[7:0];
          ADDR_KEY_BASE_LO:  key_base_lo <= hold_wdata;
          ADDR_KEY_BASE_HI:  key_base_hi <= hold_wdata[9:0];
          ADDR_KEY_LIMIT_LO: key_limit_lo <= hold_wdata;
          ADDR_KEY_LIMIT_HI: key_limit_hi <= hold_wdata[9:0];
          ADDR_KEY_TAG:      key_tag <= hold_wdata[8:0];
          ADDR_KEY_WRITE:    key_index <= hold_wdata[4:0];
          default: ;
        endcase
      end
    end
  end

  // counters, one cycle behind their events to keep the adders off the port paths
  logic       cpl_seen;
  logic       drop_seen;
  logic [4:0] reject_seen;
  logic [1:0] error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_seen <= 1'b0;
      drop_seen <= 1'b0;
      reject_seen <= '0;
      error_seen <= '0;
      cpl_count <= '0;
      drop_count <= '0;
      reject_count <= '0;
      axi_error_count <= '0;
    end else begin
      cpl_seen <= cpl_event;
      drop_seen <= drop_event;
      reject_seen <= reject_add;
      error_seen <= 2'(rd_error) + 2'(wr_error);
      cpl_count <= cpl_count + 32'(cpl_seen);
      drop_count <= drop_count + 32'(drop_seen);
      reject_count <= reject_count + 32'(reject_seen);
      axi_error_count <= axi_error_count + 32'(error_seen);
    end
  end

  // the slices see CLOSE_AGE 0 as 1
  assign close_age = (ctrl_close_age == 8'd0) ? 8'd1 : ctrl_close_age;
  assign key_data = {key_tag, key_limit_hi, key_limit_lo, key_base_hi, key_base_lo};

  // read data, zero for a write
  logic [31:0] read_value;

  always_comb begin
    case (hold_addr)
      ADDR_ID:              read_value = BLOCK_ID;
      ADDR_CTRL:            read_value = {24'd0, ctrl_close_age};
      ADDR_STATUS:          read_value = {23'd0, count_error, open_count, open_count == 7'd0};
      ADDR_CPL_COUNT:       read_value = cpl_count;
      ADDR_DROP_COUNT:      read_value = drop_count;
      ADDR_REJECT_COUNT:    read_value = reject_count;
      ADDR_AXI_ERROR_COUNT: read_value = axi_error_count;
      ADDR_KEY_BASE_LO:     read_value = key_base_lo;
      ADDR_KEY_BASE_HI:     read_value = {22'd0, key_base_hi};
      ADDR_KEY_LIMIT_LO:    read_value = key_limit_lo;
      ADDR_KEY_LIMIT_HI:    read_value = {22'd0, key_limit_hi};
      ADDR_KEY_TAG:         read_value = {23'd0, key_tag};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= hold_we ? '0 : read_value;
    end
  end

endmodule
