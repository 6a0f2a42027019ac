// ============================================================================
// reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the reset pass through the two stages, so assertion and
  // release are synchronous to clk.
  always_ff @(posedge clk) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  // Test bypass
  assign reset_n_out = test_mode ? reset_n_in : stage2_q;

endmodule
