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
  // The bypass is a kit mux cell so that synthesis cannot fold the reset
  // pin into the logic behind it, where test_mode = 0 would no longer cut
  // the pin's path in timing.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_q),
    .A1 (reset_n_in),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
