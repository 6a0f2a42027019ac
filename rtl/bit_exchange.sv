// ============================================================================
// bit_exchange.sv  Swaps two bits of the sample index in a stream
// ============================================================================

module bit_exchange #(
  parameter int WIDTH = 32,
  parameter int HIGH_BIT = 5,
  parameter int LOW_BIT = 0
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             reset_n,
  input  logic             start,
  input  logic [WIDTH-1:0] in_data,
  output logic             next_start,
  output logic [WIDTH-1:0] out_data
);

  // A sample whose two index bits are equal passes through the buffer once.
  // One with the high bit set and the low bit clear bypasses it, and in that
  // same cycle the buffer's output, which has the opposite bits, goes round
  // the buffer a second time.
  localparam int DELAY = (1 << HIGH_BIT) - (1 << LOW_BIT);

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  // The bypass select is registered from the next position. A frame never
  // starts in a bypass cycle of the one before, so it need not look at start.
  logic [5:0] position_q;
  logic       busy_q;
  logic       bypass_q;
  logic [5:0] position;
  logic [5:0] next_position;
  logic       active;
  logic       continuing;

  assign position = start ? 6'd0 : position_q;
  assign next_position = position + 6'd1;
  assign active = start | busy_q;
  assign continuing = active & (position != 6'd63);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position_q <= 6'd0;
      busy_q <= 1'b0;
      bypass_q <= 1'b0;
      next_start <= 1'b0;
    end else begin
      if (active) begin
        position_q <= next_position;
      end
      busy_q <= continuing;
      bypass_q <= continuing & next_position[HIGH_BIT] & ~next_position[LOW_BIT];
      next_start <= active & (position == 6'(DELAY - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] buffer_q [DELAY];

  always_ff @(posedge gated_clk) begin
    buffer_q[0] <= bypass_q ? buffer_q[DELAY-1] : in_data;
    for (int k = 1; k < DELAY; k++) begin
      buffer_q[k] <= buffer_q[k-1];
    end
  end

  assign out_data = bypass_q ? in_data : buffer_q[DELAY-1];

endmodule
