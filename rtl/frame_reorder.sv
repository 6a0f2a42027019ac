// ============================================================================
// frame_reorder.sv  Bit-reversed to natural order by bit exchanges
// ============================================================================

module frame_reorder #(
  parameter int WIDTH = 16,
  parameter int START_LEAD = 0
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    in_start,
  input  logic                    in_inverse,
  input  logic [2:0]              in_shift,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_start,
  output logic                    out_inverse,
  output logic [2:0]              out_shift,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // Bit reversal of a 6-bit index is the product of the exchanges of bits
  // 5 and 0, 4 and 1, and 3 and 2. Their buffers hold 31, 14 and 4 samples,
  // and the natural-order stream leaves the last exchange 49 cycles after
  // the bit-reversed stream came in. out_start is asserted START_LEAD cycles
  // before the output register holds output 0, which is at age 50.
  localparam int OUTPUT_AGE = 50;
  localparam int LAST_AGE = OUTPUT_AGE - 1 + 63;

  if (START_LEAD < 0 || START_LEAD >= OUTPUT_AGE) begin : g_lead_check
    $error("frame_reorder: START_LEAD out of range");
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [6:0] age_q;
  logic       running_q;
  logic       inverse_q;
  logic [2:0] shift_q;
  logic [6:0] age;
  logic       active;

  assign age = in_start ? 7'd0 : age_q;
  assign active = in_start | running_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      age_q <= 7'd0;
      running_q <= 1'b0;
      inverse_q <= 1'b0;
      shift_q <= 3'd0;
      out_start <= 1'b0;
    end else begin
      if (active) begin
        age_q <= age + 7'd1;
      end
      running_q <= active & (age != 7'(LAST_AGE));
      out_start <= active & (age == 7'(OUTPUT_AGE - START_LEAD - 1));
      if (in_start) begin
        inverse_q <= in_inverse;
        shift_q <= in_shift;
      end
    end
  end

  // The next frame starts at least 64 cycles later, after this frame's
  // first output.
  assign out_inverse = inverse_q;
  assign out_shift = shift_q;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Exchanges
  // --------------------------------------------------------------------------

  logic               outer_start;
  logic               middle_start;
  logic [2*WIDTH-1:0] outer_data;
  logic [2*WIDTH-1:0] middle_data;
  logic [2*WIDTH-1:0] inner_data;

  bit_exchange #(
    .WIDTH    (2 * WIDTH),
    .HIGH_BIT (5),
    .LOW_BIT  (0)
  ) u_outer (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .reset_n    (reset_n),
    .start      (in_start),
    .in_data    ({in_q, in_i}),
    .next_start (outer_start),
    .out_data   (outer_data)
  );

  bit_exchange #(
    .WIDTH    (2 * WIDTH),
    .HIGH_BIT (4),
    .LOW_BIT  (1)
  ) u_middle (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .reset_n    (reset_n),
    .start      (outer_start),
    .in_data    (outer_data),
    .next_start (middle_start),
    .out_data   (middle_data)
  );

  bit_exchange #(
    .WIDTH    (2 * WIDTH),
    .HIGH_BIT (3),
    .LOW_BIT  (2)
  ) u_inner (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .reset_n    (reset_n),
    .start      (middle_start),
    .in_data    (middle_data),
    .next_start (),
    .out_data   (inner_data)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    {out_q, out_i} <= inner_data;
  end

endmodule
