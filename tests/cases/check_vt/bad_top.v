// Top netlist with eight tiles and 2 SLVT cells of 4
module gpll_engine (a, y);
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire n10;
  BUFx2_ASAP7_75t_SL buffer_0 (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_SL buffer_1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L buffer_2 (.A(n1), .Y(n2));
  gpll_tile \g_tile[0].u_tile  (.a(n2), .y(n3));
  gpll_tile \g_tile[1].u_tile  (.a(n3), .y(n4));
  gpll_tile \g_tile[2].u_tile  (.a(n4), .y(n5));
  gpll_tile \g_tile[3].u_tile  (.a(n5), .y(n6));
  gpll_tile \g_tile[4].u_tile  (.a(n6), .y(n7));
  gpll_tile \g_tile[5].u_tile  (.a(n7), .y(n8));
  gpll_tile \g_tile[6].u_tile  (.a(n8), .y(n9));
  gpll_tile \g_tile[7].u_tile  (.a(n9), .y(n10));
  BUFx2_ASAP7_75t_L buffer_3 (.A(n10), .Y(y));
endmodule
