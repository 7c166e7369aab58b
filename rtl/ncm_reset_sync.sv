// Reset synchronizer
module ncm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronous too, so that the domain enters reset on a clock
  // edge and the other domain can sample its state without metastability.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // hand the reset to the tester in scan mode
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
