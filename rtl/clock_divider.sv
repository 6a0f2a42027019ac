// ============================================================================
// clock_divider.sv  Divide-by-two control clock through a clock gate
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic phase_q;

  // Phase register
  // reset_n is low only while both resets are asserted, so a control
  // reset alone leaves the 80 MHz phase running.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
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
