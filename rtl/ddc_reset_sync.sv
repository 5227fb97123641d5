// Reset synchronizer from an asynchronous active-low pin to an active-high reset
module ddc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // The pin is sampled by plain flops, so assertion is delayed by the chain
  // as well as release. The design has no asynchronous reset flop to do better.
  always_ff @(posedge clk) begin
    stage[0] <= rst_n_async;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst = ~stage[STAGES-1];

endmodule
