// Reset synchronizer that turns a raw active-low reset into an active-high reset of one clock domain.
module tlc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Assertion and release both pass through the chain, so the flops need no reset of their own
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_n};
  end

  assign rst = stage[STAGES-1];

endmodule
