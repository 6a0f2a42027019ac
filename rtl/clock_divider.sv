// ============================================================================
// clock_divider.sv  Divide-by-two control clock through a clock gate
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic clear_n,
  input  logic scan_en,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic phase_q;

  // Phase register
  // The clear is synchronous because clear_n joins two resets that switch
  // independently, and a glitch between them must not reach phase_q. It is
  // low only while both resets are asserted, so a control reset alone
  // leaves the 80 MHz phase running.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // Gate open in every second cycle
  clock_gate u_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // High in the clk cycle that ends with a ctl_clk rising edge
  assign ctl_phase = phase_q;

endmodule
