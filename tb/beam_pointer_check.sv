// ============================================================================
// beam_pointer_check.sv  Pointer bounds of the beam skid buffer
// ============================================================================

module beam_pointer_check #(
  parameter int DEPTH = 9,
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] read_pointer,
  input  logic [WIDTH-1:0] write_pointer
);

  timeunit 1ns;
  timeprecision 1ps;

  // Check arming
  // A two-state run can start with the synchronized reset high over a
  // random pointer, so nothing is judged before rst_n has been seen low.
  bit armed = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  // Pointer bounds
  assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
                   !$isunknown(read_pointer) && read_pointer < WIDTH'(DEPTH))
  else $error("beam buffer read pointer at %0d, past entry %0d", read_pointer, DEPTH - 1);

  assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
                   !$isunknown(write_pointer) && write_pointer < WIDTH'(DEPTH))
  else $error("beam buffer write pointer at %0d, past entry %0d", write_pointer, DEPTH - 1);

endmodule

// Netlist runs leave this file out, because the netlist is flat and has no
// beam_output to bind to.
bind beam_output beam_pointer_check #(
  .DEPTH (DEPTH),
  .WIDTH (POINTER_WIDTH)
) u_pointer_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_pointer  (read_pointer_q),
  .write_pointer (write_pointer_q)
);
