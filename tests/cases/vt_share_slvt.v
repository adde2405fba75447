module vt_share_slvt (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  NAND2xp5_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_R u3 (.A(n2), .B(c), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_SL u5 (.A(n4), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_SL u6 (.A(n5), .B(b), .Y(n6));
  BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  XOR2xp5_ASAP7_75t_SL u8 (.A(n7), .B(c), .Y(n8));
  BUFx2_ASAP7_75t_R u9 (.A(n8), .Y(y));
  INVx2_ASAP7_75t_R u10 (.A(n3), .Y(z));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
endmodule
