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
  logic phase;

  // Phase register
  // clear_n joins two resets that switch independently, so it clears
  // phase_q synchronously and a glitch between them never reaches a clear
  // pin. It is low only while both resets are asserted, so a control reset
  // alone leaves the 80 MHz phase running. The phase is masked by clear_n as
  // well, so that ctl_phase is low from the first cycle of the hold.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign phase = phase_q & clear_n;

  // Gate open in every second cycle
  clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // High in the clk cycle that ends with a ctl_clk rising edge
  assign ctl_phase = phase;

endmodule
