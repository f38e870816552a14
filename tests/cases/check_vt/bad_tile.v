// Tile netlist with 3 SLVT cells of 10
module gpll_tile (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  INVx1_ASAP7_75t_SL inverter_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL inverter_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL inverter_3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L inverter_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L inverter_5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L inverter_6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L inverter_7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_L inverter_8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_L inverter_9 (.A(n8), .Y(n9));
  INVx1_ASAP7_75t_L inverter_10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
