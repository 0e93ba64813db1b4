`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int STATUS_BITS = 281;
  localparam int MACROS = 40;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A40_E001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  tdo_en;

  always #0.625 clk = ~clk;
  always #5 reg_clk = ~reg_clk;
  always #10 tck = ~tck;

  // functional inputs idle, outputs left open
  amo_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .msg_valid   (1'b0),
    .msg_first   (1'b0),
    .msg_data    (512'd0),
    .cpl_ready   (1'b1),
    .axi_arready (1'b1),
    .axi_rvalid  (1'b0),
    .axi_rdata   (512'd0),
    .axi_rid     (9'd0),
    .axi_rresp   (2'd0),
    .axi_awready (1'b1),
    .axi_wready  (1'b1),
    .axi_bvalid  (1'b0),
    .axi_bid     (9'd0),
    .axi_bresp   (2'd0),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (64'd0)
  );

  // Macro k is in slice k/5 as k%5: line banks, pending table, key halves.
  localparam int DEPTH [5] = '{64, 64, 64, 32, 32};
  localparam int WIDTH [5] = '{256, 256, 64, 46, 46};

  bit fault_on    [MACROS];
  int fault_addr  [MACROS];
  int fault_bit   [MACROS];
  bit fault_value [MACROS];

  // The netlist keeps each macro under its escaped RTL path. The space before
  // each dot ends the escaped name.
  `define FAULT(MODEL, INDEX) \
    MODEL .fault_en = fault_on[INDEX]; \
    MODEL .fault_addr = fault_addr[INDEX]; \
    MODEL .fault_bit = fault_bit[INDEX]; \
    MODEL .fault_value = fault_value[INDEX]; \
    MODEL .fault_column = 1'b0;

  `define SLICE_FAULTS(SLICE, FIRST) \
    `FAULT(SLICE.\u_bank0.u_macro , FIRST) \
    `FAULT(SLICE.\u_bank1.u_macro , FIRST + 1) \
    `FAULT(SLICE.\u_pending_ram.u_macro , FIRST + 2) \
    `FAULT(SLICE.\u_key_low.u_macro , FIRST + 3) \
    `FAULT(SLICE.\u_key_high.u_macro , FIRST + 4)

  task automatic apply_faults();
    `SLICE_FAULTS(dut.u_slice_0, 0)
    `SLICE_FAULTS(dut.u_slice_1, 5)
    `SLICE_FAULTS(dut.u_slice_2, 10)
    `SLICE_FAULTS(dut.u_slice_3, 15)
    `SLICE_FAULTS(dut.u_slice_4, 20)
    `SLICE_FAULTS(dut.u_slice_5, 25)
    `SLICE_FAULTS(dut.u_slice_6, 30)
    `SLICE_FAULTS(dut.u_slice_7, 35)
  endtask

  // one stuck bit in every macro, each at an address and bit of its own
  task automatic plant_every_macro();
    for (int k = 0; k < MACROS; k++) begin
      fault_on[k] = 1'b1;
      fault_addr[k] = (7 * k + 3) % DEPTH[k % 5];
      fault_bit[k] = (13 * k + 1) % WIDTH[k % 5];
      fault_value[k] = k[0];
    end
    apply_faults();
  endtask

  task automatic clear_faults();
    foreach (fault_on[k]) fault_on[k] = 1'b0;
    apply_faults();
  endtask

  // faults that a clean run must not have, given by +inject=FILE
  int injected [$][4];

  task automatic read_injected();
    string path;
    int file;
    int fields;
    int row [4];
    if (!$value$plusargs("inject=%s", path)) return;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", row[0], row[1], row[2], row[3]);
      if (fields == 4) injected.push_back(row);
      else if (fields > 0) $fatal(1, "%s: a line has %0d fields", path, fields);
    end
    $fclose(file);
  endtask

  task automatic inject();
    foreach (injected[row]) begin
      fault_on[injected[row][0]] = 1'b1;
      fault_addr[injected[row][0]] = injected[row][1];
      fault_bit[injected[row][0]] = injected[row][2];
      fault_value[injected[row][0]] = injected[row][3][0];
    end
    apply_faults();
  endtask

  // TAP: tms and tdi change after the falling edge of tck
  int errors = 0;

  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_cycle(tms_value, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, code[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0101) begin
      errors++;
      $display("error: Capture-IR gave %b", captured);
    end
  endtask

  task automatic scan_dr(input int length, input logic [STATUS_BITS-1:0] data_in,
                         output logic [STATUS_BITS-1:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    load_ir(IR_MBIST_STATUS);
    scan_dr(STATUS_BITS, '0, status);
  endtask

  function automatic string failing(input logic [STATUS_BITS-1:0] status);
    string text;
    int count;
    text = "";
    count = 0;
    for (int k = 0; k < MACROS; k++) begin
      if (status[1 + 7*k] !== 1'b0) begin
        count++;
        if (count <= 8) text = {text, $sformatf(" %0d@%0d", k, status[2 + 7*k +: 6])};
      end
    end
    if (count == 0) return "none";
    if (count > 8) text = {text, " ..."};
    return $sformatf("%0d:%s", count, text);
  endfunction

  // A run must show done low at its first read, so that no earlier result
  // passes for its own.
  task automatic run(input string name, input bit faults_planted);
    logic [STATUS_BITS-1:0] ignored;
    logic [STATUS_BITS-1:0] status;
    int polls;

    load_ir(IR_MBIST_START);
    scan_dr(1, 1, ignored);
    read_status(status);
    if (status[0] !== 1'b0) begin
      errors++;
      $display("error: %s: done is %b while the run is going", name, status[0]);
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 8);

    $display("run %s: done %b, failing macros %s", name, status[0], failing(status));
    if (status[0] !== 1'b1) begin
      errors++;
      $display("error: %s: not done after %0d reads", name, polls + 1);
    end
    for (int k = 0; k < MACROS; k++) begin
      logic fail;
      logic [5:0] address;
      fail = status[1 + 7*k];
      address = status[2 + 7*k +: 6];
      if (fail !== faults_planted) begin
        errors++;
        $display("error: %s: macro %0d (slice %0d, macro %0d) fail is %b", name, k, k / 5, k % 5, fail);
      end else if (faults_planted && address !== 6'(fault_addr[k])) begin
        errors++;
        $display("error: %s: macro %0d first fails at %0d, not %0d", name, k, address, fault_addr[k]);
      end
    end
  endtask

  initial begin
    logic [STATUS_BITS-1:0] data;

    read_injected();
    clear_faults();
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    rst_n = 1'b1;
    repeat (2) @(negedge tck);

    tap_move(1'b0);
    scan_dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      errors++;
      $display("error: IDCODE reads %h", data[31:0]);
    end

    inject();
    run("clean", 1'b0);
    clear_faults();
    plant_every_macro();
    run("planted", 1'b1);
    clear_faults();
    inject();
    run("clean again", 1'b0);

    if (errors != 0) $display("FAIL: %0d errors", errors);
    else             $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
