// Bad input for the scan shift check: a stand-in amo_slice with eight chains
// of three flops, in which the stitch of chain 6 skips its middle flop, so the
// chain is two flops long where scan_shift_skipped_flop.json records three.
module amo_slice (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain0_q0, chain0_q1, chain0_q2, chain1_q0, chain1_q1, chain1_q2, chain2_q0, chain2_q1, chain2_q2, chain3_q0, chain3_q1, chain3_q2;
  wire chain4_q0, chain4_q1, chain4_q2, chain5_q0, chain5_q1, chain5_q2, chain6_q0, chain6_q1, chain6_q2, chain7_q0, chain7_q1, chain7_q2;

  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain0_q2), .B(test_mode), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain1_q2), .B(test_mode), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(chain2_q2), .B(test_mode), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(chain3_q2), .B(test_mode), .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(chain4_q2), .B(test_mode), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(chain5_q2), .B(test_mode), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(chain6_q2), .B(test_mode), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(chain7_q2), .B(test_mode), .Y(scan_out[7]));
endmodule
