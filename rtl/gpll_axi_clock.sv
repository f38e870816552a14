// AXI clock generator

module gpll_axi_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_clk
);

  logic phase_now;
  logic phase_last;
  logic rise_enable;

  // Sample the master's clock phase
  always_ff @(posedge clk) begin
    phase_now <= axi_phase;
    phase_last <= phase_now;
  end

  // Pass one core edge after each rising phase. The gate stays open while the
  // core reset is asserted, so that the register block takes the reset.
  assign rise_enable = (phase_now & ~phase_last) | ~rst_n;

  // Define the generated clock on this gate's output pin
  clock_gate u_gate (
    .clk         (clk),
    .enable      (rise_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
