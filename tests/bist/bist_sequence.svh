// Included by the unit and top-level BIST testbenches, which declare the TAP
// signals and place the fault hooks on their own macro paths.

localparam int STATUS_BITS = 281;
localparam int MACROS = 40;
localparam logic [31:0] IDCODE_VALUE = 32'h1A40_E001;

localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_MBIST_START  = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS       = 4'b1111;

// fault selection, read by the hooks
int   fault_slice = -1;
int   fault_macro = 0;
int   fault_addr  = 0;
int   fault_bit   = 0;
logic fault_value = 1'b0;
logic fault_column = 1'b0;

int errors = 0;

`define BIST_FAULT_HOOK(MODEL, SLICE, MACRO, ABITS, BBITS) \
  always @(fault_slice or fault_macro or fault_addr or fault_bit or fault_value or fault_column) begin \
    MODEL.fault_en     = (fault_slice == SLICE) && (fault_macro == MACRO); \
    MODEL.fault_addr   = ABITS'(fault_addr); \
    MODEL.fault_bit    = BBITS'(fault_bit); \
    MODEL.fault_value  = fault_value; \
    MODEL.fault_column = fault_column; \
  end

task automatic check(input bit ok, input string what);
  if (!ok) begin
    errors++;
    $display("error: %s", what);
  end
endtask

// tap driving, tms and tdi change after the falling edge of tck
logic tdo_en_sampled;

task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
  tdo_en_sampled = tdo_en;
  @(negedge tck);
endtask

task automatic tap_move(input logic tms_value);
  logic ignored;
  tap_cycle(tms_value, 1'b0, ignored);
endtask

task automatic tap_reset_by_tms();
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < 4; i++) begin
    tap_cycle(i == 3, code[i], captured[i]);
    check(tdo_en_sampled === 1'b1, "tdo_en low in Shift-IR");
  end
  tap_move(1'b1);
  check(tdo_en_sampled === 1'b0, "tdo_en high in Exit1-IR");
  tap_move(1'b0);
endtask

task automatic load_ir(input logic [3:0] code);
  logic [3:0] captured;
  scan_ir(code, captured);
  check(captured == 4'b0101, $sformatf("Capture-IR gave %b", captured));
endtask

task automatic scan_dr(input int length, input logic [STATUS_BITS-1:0] data_in,
                       output logic [STATUS_BITS-1:0] data_out);
  data_out = '0;
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < length; i++) begin
    tap_cycle(i == length - 1, data_in[i], data_out[i]);
    check(tdo_en_sampled === 1'b1, "tdo_en low in Shift-DR");
  end
  tap_move(1'b1);
  check(tdo_en_sampled === 1'b0, "tdo_en high in Exit1-DR");
  tap_move(1'b0);
endtask

// status expected from a run with at most one faulty macro
function automatic logic [STATUS_BITS-1:0] expected_status(input bit done, input int macro,
                                                           input int addr);
  logic [STATUS_BITS-1:0] status;
  status = '0;
  status[0] = done;
  if (macro >= 0) begin
    status[1 + 7*macro] = 1'b1;
    status[2 + 7*macro +: 6] = 6'(addr);
  end
  return status;
endfunction

function automatic string describe(input logic [STATUS_BITS-1:0] status);
  string text;
  text = $sformatf("done %b", status[0]);
  for (int k = 0; k < MACROS; k++) begin
    if (status[1 + 7*k] !== 1'b0) text = {text, $sformatf(", macro %0d fail at %0d", k, status[2 + 7*k +: 6])};
  end
  return text;
endfunction

task automatic read_status(output logic [STATUS_BITS-1:0] status);
  load_ir(IR_MBIST_STATUS);
  scan_dr(STATUS_BITS, '0, status);
endtask

task automatic start_bist();
  logic [STATUS_BITS-1:0] ignored;
  load_ir(IR_MBIST_START);
  scan_dr(1, 1, ignored);
endtask

// One run. The first status read is made while the run is still going and
// must show the previous result with done low.
task automatic run_bist(input logic [STATUS_BITS-1:0] previous, input logic [STATUS_BITS-1:0] expected,
                        input string name, output logic [STATUS_BITS-1:0] status);
  int polls;
  start_bist();
  read_status(status);
  check(status === previous, $sformatf("%s: status during the run is %s", name, describe(status)));
  polls = 0;
  do begin
    read_status(status);
    polls++;
  end while (status[0] !== 1'b1 && polls < 10);
  check(status === expected, $sformatf("%s: status %s, expected %s", name, describe(status),
                                       describe(expected)));
  $display("%s: %s", name, describe(status));
endtask

task automatic inject_fault(input int slice, input int macro, input int addr, input int bit_index,
                            input logic value, input logic column);
  fault_column = column;
  fault_macro = macro;
  fault_addr  = addr;
  fault_bit   = bit_index;
  fault_value = value;
  fault_slice = slice;
endtask

task automatic clear_fault();
  fault_slice = -1;
endtask

task automatic tap_checks();
  logic [STATUS_BITS-1:0] data;
  logic [7:0] pattern;

  // IDCODE selected by trst_n
  tap_move(1'b0);
  scan_dr(32, '0, data);
  check(data[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n reads %h", data[31:0]));

  // bypass, and a code without an entry
  pattern = 8'b1011_0011;
  load_ir(IR_BYPASS);
  scan_dr(9, STATUS_BITS'(pattern), data);
  check(data[8:0] == {pattern, 1'b0}, $sformatf("BYPASS shifted %b", data[8:0]));
  pattern = 8'b0110_1001;
  load_ir(4'b0110);
  scan_dr(9, STATUS_BITS'(pattern), data);
  check(data[8:0] == {pattern, 1'b0}, $sformatf("unassigned code shifted %b", data[8:0]));

  // Test-Logic-Reset by tms selects IDCODE again
  tap_reset_by_tms();
  scan_dr(32, '0, data);
  check(data[31:0] == IDCODE_VALUE, $sformatf("IDCODE after Test-Logic-Reset reads %h", data[31:0]));
endtask

task automatic bist_checks();
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] previous;
  logic [STATUS_BITS-1:0] expected;
  bit wrong_expect;
  // slice, macro, address, bit, stuck value, whole column
  int cases [7][6] = '{
    '{0, 0, 0, 0, 1, 0},
    '{3, 2, 63, 63, 0, 0},
    '{7, 4, 31, 45, 1, 0},
    '{5, 1, 37, 200, 0, 0},
    '{2, 3, 17, 9, 0, 0},
    '{1, 2, 0, 5, 1, 1},
    '{6, 3, 0, 40, 0, 1}
  };

  // Run with a fault but expect none, to see the check fail.
  wrong_expect = $test$plusargs("wrong_expect");

  read_status(status);
  check(status === '0, $sformatf("status before any run is %s", describe(status)));

  run_bist('0, expected_status(1'b1, -1, 0), "no fault", status);
  previous = status;
  previous[0] = 1'b0;

  foreach (cases[i]) begin
    string name;
    name = $sformatf("slice %0d macro %0d address %0d bit %0d stuck at %0d", cases[i][0], cases[i][1],
                     cases[i][2], cases[i][3], cases[i][4]);
    if (cases[i][5] != 0) name = {name, " in every row"};
    inject_fault(cases[i][0], cases[i][1], cases[i][2], cases[i][3], cases[i][4][0], cases[i][5][0]);
    if (wrong_expect) expected = expected_status(1'b1, -1, 0);
    else              expected = expected_status(1'b1, 5*cases[i][0] + cases[i][1], cases[i][2]);
    run_bist(previous, expected, name, status);
    previous = status;
    previous[0] = 1'b0;
    clear_fault();
  end

  run_bist(previous, expected_status(1'b1, -1, 0), "no fault again", status);
endtask
