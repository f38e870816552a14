// Top of two bad blocks in series
module bad_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire clk_root;
  wire link;
  BUFx4_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_root));
  bad_block b0 (.clk(clk_root), .d(in), .q(link));
  bad_block b1 (.clk(clk_root), .d(link), .q(out));
endmodule
