// Reset synchronizer
module ncm_reset_sync #(
  parameter int HOLD_STAGES = 0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic reset_n_early
);

  logic stage1;
  logic stage2;
  logic domain_reset_n;

  // Assertion is synchronous too, so that the domain enters reset on a clock
  // edge and the other domain can sample its state without metastability.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // With HOLD_STAGES above 0 the domain enters reset HOLD_STAGES + 1 edges
  // after the second stage falls and leaves it one edge after the second
  // stage rises. The second stage is the early output, which warns the ports
  // of the domain in time to stop taking transfers before it enters reset.
  if (HOLD_STAGES == 0) begin : g_direct
    assign domain_reset_n = stage2;
  end else begin : g_hold
    logic [HOLD_STAGES-1:0] hold;

    always_ff @(posedge clk) begin
      hold <= (hold << 1) | HOLD_STAGES'(stage2);
      domain_reset_n <= stage2 | hold[HOLD_STAGES-1];
    end
  end

  // hand the reset to the tester in scan mode
  assign reset_n_out   = test_mode ? reset_n_in : domain_reset_n;
  assign reset_n_early = test_mode ? reset_n_in : stage2;

endmodule
