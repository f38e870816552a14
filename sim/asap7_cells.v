// ASAP7 cell models for simulation

// Integrated clock gate: the latch is transparent while CLK is low and holds
// ENA | SE from the rising edge, so the enable may change while CLK is high.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
