module amo_slice #(
  parameter int ALU_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         el_group,
  input  logic         el_last,
  input  logic [5:0]   el_tag,
  input  logic [2:0]   el_op,
  input  logic [12:0]  el_key,
  input  logic [3:0]   el_valid,
  input  logic [167:0] el_line,
  input  logic [11:0]  el_word,
  input  logic [3:0]   el_bad,
  input  logic [255:0] el_operand,
  output logic         el_credit,

  input  logic         key_valid,
  input  logic [4:0]   key_index,
  input  logic [92:0]  key_data,
  input  logic [7:0]   close_age,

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

  input  logic         ret_in_valid,
  output logic         ret_in_ready,
  input  logic [5:0]   ret_in_tag,
  input  logic [4:0]   ret_in_count,
  input  logic [4:0]   ret_in_errors,
  output logic         ret_out_valid,
  input  logic         ret_out_ready,
  output logic [5:0]   ret_out_tag,
  output logic [4:0]   ret_out_count,
  output logic [4:0]   ret_out_errors,

  input  logic         bist_start,
  output logic         bist_done,
  input  logic         bist_shift,
  input  logic         bist_sin,
  output logic         bist_sout,

  input  logic [2:0]   slice_id,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
