// Radix-4 Booth recoder

module gpll_lane_recode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]          multiplier,
  output logic [3*(WIDTH/2+1)-1:0]  code
);

  // Each digit of the unsigned multiplier is coded as {double, single, negative}
  localparam int DIGITS = WIDTH / 2 + 1;

  logic [WIDTH+2:0] bits;

  assign bits = {2'b00, multiplier, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    assign code[3*j] = bits[2*j+2];
    assign code[3*j+1] = bits[2*j+1] ^ bits[2*j];
    assign code[3*j+2] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
  end

endmodule
