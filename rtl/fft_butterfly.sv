// ============================================================================
// fft_butterfly.sv  Single-delay feedback butterfly stage
// ============================================================================

module fft_butterfly #(
  parameter int INPUT_WIDTH = 17,
  parameter int DELAY = 32,
  parameter bit ROTATE = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          start,
  input  logic                          inverse,
  input  logic signed [INPUT_WIDTH-1:0] in_i,
  input  logic signed [INPUT_WIDTH-1:0] in_q,
  output logic                          next_start_early,
  output logic                          next_start,
  output logic                          next_inverse,
  output logic signed [INPUT_WIDTH:0]   out_i,
  output logic signed [INPUT_WIDTH:0]   out_q
);

  localparam int OUTPUT_WIDTH = INPUT_WIDTH + 1;
  localparam int DELAY_BIT = $clog2(DELAY);
  localparam int LAST_AGE = 64 + DELAY - 1;

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  // The stage stays active until the last difference has left the delay
  // line, which overlaps the first positions of a following frame. The
  // butterfly and rotation selects are registered from the next age. A new
  // frame never starts in a butterfly cycle, so they need not look at start.
  logic [6:0] age_q;
  logic       running_q;
  logic       inverse_q;
  logic       butterfly_q;
  logic       rotate_q;
  logic [6:0] age;
  logic [6:0] next_age;
  logic       active;

  assign active = start | running_q;
  assign age = start ? 7'd0 : age_q;
  assign next_age = age + 7'd1;
  assign next_start_early = active & (age == 7'(DELAY));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      age_q <= 7'd0;
      running_q <= 1'b0;
      inverse_q <= 1'b0;
      butterfly_q <= 1'b0;
      next_start <= 1'b0;
    end else begin
      if (active) begin
        age_q <= next_age;
      end
      running_q <= active & (age != 7'(LAST_AGE));
      butterfly_q <= active & ~next_age[6] & next_age[DELAY_BIT];
      if (start) begin
        inverse_q <= inverse;
      end
      next_start <= next_start_early;
    end
  end

  // Only the second stage of each radix-4 step multiplies by -j
  if (ROTATE) begin : g_rotate
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        rotate_q <= 1'b0;
      end else begin
        rotate_q <= active & ~next_age[6] & next_age[DELAY_BIT] & next_age[DELAY_BIT+1];
      end
    end
  end else begin : g_plain
    assign rotate_q = 1'b0;
  end

  assign next_inverse = inverse_q;

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic signed [OUTPUT_WIDTH-1:0] delay_i_q [DELAY];
  logic signed [OUTPUT_WIDTH-1:0] delay_q_q [DELAY];
  logic signed [OUTPUT_WIDTH-1:0] stored_i;
  logic signed [OUTPUT_WIDTH-1:0] stored_q;
  logic signed [OUTPUT_WIDTH-1:0] operand_i;
  logic signed [OUTPUT_WIDTH-1:0] operand_q;
  logic signed [OUTPUT_WIDTH-1:0] plus_i;
  logic signed [OUTPUT_WIDTH-1:0] minus_i;
  logic signed [OUTPUT_WIDTH-1:0] plus_q;
  logic signed [OUTPUT_WIDTH-1:0] minus_q;

  assign stored_i = delay_i_q[DELAY-1];
  assign stored_q = delay_q_q[DELAY-1];

  // The product x(-j) = x_q - j x_i is formed by swapping the operands here
  // and exchanging the sum and difference of the Q part below.
  assign operand_i = rotate_q ? {in_q[INPUT_WIDTH-1], in_q} : {in_i[INPUT_WIDTH-1], in_i};
  assign operand_q = rotate_q ? {in_i[INPUT_WIDTH-1], in_i} : {in_q[INPUT_WIDTH-1], in_q};

  assign plus_i = stored_i + operand_i;
  assign minus_i = stored_i - operand_i;
  assign plus_q = stored_q + operand_q;
  assign minus_q = stored_q - operand_q;

  always_ff @(posedge gated_clk) begin
    if (butterfly_q) begin
      delay_i_q[0] <= minus_i;
      delay_q_q[0] <= rotate_q ? plus_q : minus_q;
      out_i <= plus_i;
      out_q <= rotate_q ? minus_q : plus_q;
    end else begin
      delay_i_q[0] <= operand_i;
      delay_q_q[0] <= operand_q;
      out_i <= stored_i;
      out_q <= stored_q;
    end
    for (int k = 1; k < DELAY; k++) begin
      delay_i_q[k] <= delay_i_q[k-1];
      delay_q_q[k] <= delay_q_q[k-1];
    end
  end

endmodule
