// ============================================================================
// stream_checker.sv  Valid and ready rules of one stream
// ============================================================================

module stream_checker #(
  parameter string NAME = "stream",
  parameter int    WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output logic             violation
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    violation = 1'b0;
  end

  // Valid is held until the transfer
  assert property (@(posedge clk) disable iff (!enable)
                   (valid && !ready) |=> valid)
  else begin
    $display("ERROR: %s valid dropped without a transfer at %0t", NAME, $realtime);
    violation = 1'b1;
  end

  // Payload is stable while stalled
  assert property (@(posedge clk) disable iff (!enable)
                   (valid && !ready) |=> $stable(payload))
  else begin
    $display("ERROR: %s payload changed while stalled at %0t", NAME, $realtime);
    violation = 1'b1;
  end

  // No unknown control
  assert property (@(posedge clk) disable iff (!enable)
                   !$isunknown(valid) && (!valid || !$isunknown(payload)))
  else begin
    $display("ERROR: %s valid or payload unknown at %0t", NAME, $realtime);
    violation = 1'b1;
  end

endmodule
