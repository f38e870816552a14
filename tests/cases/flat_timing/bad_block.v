// Small block that misses its clock
module bad_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  BUFx2_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk_leaf), .D(d), .QN(n0));
  INVx1_ASAP7_75t_L i1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_L i2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L i3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L i4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L i5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L i6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk_leaf), .D(n6), .QN(q));
endmodule
