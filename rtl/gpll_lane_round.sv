// Gain product shift and rounding

module gpll_lane_round (
  input  logic [28:0] product_high,
  input  logic        product_sticky,
  input  logic [4:0]  shift,
  output logic [27:0] quotient,
  output logic        increment
);

  // product_high holds bits 43:15 of the signed product and product_sticky the OR of bits 14:0.
  // The result is the product over 2^(16 + shift), rounded to nearest even as quotient + increment.
  logic signed [32:0] extended;
  logic signed [31:0] halved;
  logic signed [31:0] shifted;
  logic [31:0]        below;
  logic               round_bit;
  logic               sticky;

  assign extended = 33'(signed'(product_high));
  assign halved = extended[32:1];

  // Shift by the configured amount
  assign shifted = halved >>> shift;
  assign quotient = shifted[27:0];

  // Collect round and sticky bits
  always_comb begin
    for (int j = 0; j < 32; j++)
      below[j] = extended[j] & (5'(j) < shift);
  end

  assign round_bit = extended[{1'b0, shift}];
  assign sticky = product_sticky | (|below);

  // Round half to even
  assign increment = round_bit & (sticky | quotient[0]);

endmodule
