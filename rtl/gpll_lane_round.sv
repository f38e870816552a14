// Gain product shift and rounding

module gpll_lane_round (
  input  logic [28:0] product_high,
  input  logic        product_sticky,
  input  logic [4:0]  shift,
  input  logic [31:0] shift_select,
  input  logic [31:0] below_shift,
  output logic [27:0] quotient,
  output logic        increment
);

  // product_high holds bits 43:15 of the signed product and product_sticky the OR of bits 14:0.
  // The result is the product over 2^(16 + shift), rounded to nearest even as quotient + increment.
  // shift_select is shift in one-hot form and below_shift has the bits under shift set, both
  // decoded ahead from the static shift, so that the rounding decision does not wait for the shifter.
  logic signed [32:0] extended;
  logic signed [31:0] halved;
  logic signed [31:0] shifted;
  logic               round_bit;
  logic               low_bit;
  logic               sticky;

  assign extended = 33'(signed'(product_high));
  assign halved = extended[32:1];

  // Shift by the configured amount
  assign shifted = halved >>> shift;
  assign quotient = shifted[27:0];

  // Pick the round bit and the quotient's lowest bit, and collect the sticky bits
  assign round_bit = |(extended[31:0] & shift_select);
  assign low_bit = |(extended[32:1] & shift_select);
  assign sticky = product_sticky | (|(extended[31:0] & below_shift));

  // Round half to even
  assign increment = round_bit & (sticky | low_bit);

endmodule
