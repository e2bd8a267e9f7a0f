module tiny (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire ck1, ck2, n1, n2, n3, n4, aaa;
  BUFx4_ASAP7_75t_L cb0 (.A(clk), .Y(ck1));
  BUFx4_ASAP7_75t_L cb1 (.A(ck1), .Y(ck2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(ck2), .D(din), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(ck2), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(ck2), .D(n4), .QN(n5));
  BUFx2_ASAP7_75t_L u2 (.A(n5), .Y(aaa));
  INVx1_ASAP7_75t_L u3 (.A(aaa), .Y(dout));
endmodule
