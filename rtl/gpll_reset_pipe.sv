// Reset pipeline

module gpll_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic [STAGES-1:0] stage;

  // Clear every stage while the input is low, then shift ones in
  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  assign reset_n_out = stage[STAGES-1];

endmodule
