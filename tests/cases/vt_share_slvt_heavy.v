// Bad input for the SLVT share check: a stand-in amo_slice of ten cells, four
// of them SLVT (40%), beside a tap cell that does not count.
module amo_slice (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL g4 (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_R g5 (.A(n4), .B(b), .Y(n5));
  INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  XOR2x2_ASAP7_75t_L g7 (.A(n6), .B(a), .Y(n7));
  BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R g9 (.CLK(clk), .D(n8), .QN(n9));
  INVx1_ASAP7_75t_L g10 (.A(n8), .Y(y));
endmodule
