// ============================================================================
// fft_twiddle.sv  Twiddle multiplication between radix-4 steps
// ============================================================================

module fft_twiddle #(
  parameter int WIDTH = 19,
  parameter int POINTS = 64
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    start_early,
  input  logic                    inverse,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    next_start,
  output logic                    next_inverse,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // Constants are looked up one cycle ahead of the sample they multiply, and
  // the product takes two more cycles.
  localparam int LAST_AGE = 65;
  localparam int RESULT_AGE = 3;

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  logic [6:0] age_q;
  logic       running_q;
  logic       inverse_q;
  logic [6:0] age;
  logic       active;

  assign active = start_early | running_q;
  assign age = start_early ? 7'd0 : age_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      age_q <= 7'd0;
      running_q <= 1'b0;
      inverse_q <= 1'b0;
      next_start <= 1'b0;
    end else begin
      if (active) begin
        age_q <= age + 7'd1;
      end
      running_q <= active & (age != 7'(LAST_AGE));
      if (start_early) begin
        inverse_q <= inverse;
      end
      next_start <= active & (age == 7'(RESULT_AGE - 1));
    end
  end

  assign next_inverse = inverse_q;

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Position bits below the group index count the sample within its group,
  // and the two bits above it, taken in reverse, give the group's frequency.
  if (POINTS == 64) begin : g_first
    logic [3:0]  index;
    logic [1:0]  group;
    logic [5:0]  exponent;
    logic [14:0] cosine;
    logic [14:0] sine;
    logic        cosine_negative;
    logic        sine_negative;
    logic [14:0] cosine_q;
    logic [14:0] sine_q;
    logic        cosine_negative_q;
    logic        sine_negative_q;

    assign index = age[3:0];
    assign group = {age[4], age[5]};
    assign exponent = 6'(index) * 6'(group);

    twiddle_rom u_rom (
      .exponent        (exponent),
      .cosine          (cosine),
      .cosine_negative (cosine_negative),
      .sine            (sine),
      .sine_negative   (sine_negative)
    );

    always_ff @(posedge gated_clk) begin
      cosine_q <= cosine;
      sine_q <= sine;
      cosine_negative_q <= cosine_negative;
      sine_negative_q <= sine_negative;
    end

    // The constants enter as magnitudes and the signs are applied to the
    // products, which keeps the multipliers unsigned in the constant.
    complex_multiplier #(
      .SAMPLE_WIDTH (WIDTH),
      .WEIGHT_WIDTH (16),
      .FRACTION     (onehunga_pkg::TWIDDLE_FRAC),
      .RESULT_WIDTH (WIDTH)
    ) u_multiplier (
      .clk      (gated_clk),
      .sample_i (in_i),
      .sample_q (in_q),
      .weight_i ({1'b0, cosine_q}),
      .weight_q ({1'b0, sine_q}),
      .negate_i (cosine_negative_q),
      .negate_q (sine_negative_q),
      .result_i (out_i),
      .result_q (out_q)
    );
  end else begin : g_second
    logic [1:0] index;
    logic [1:0] group;
    logic [3:0] exponent_q;

    assign index = age[1:0];
    assign group = {age[2], age[3]};

    always_ff @(posedge gated_clk) begin
      exponent_q <= 4'(index) * 4'(group);
    end

    twiddle16_multiplier #(
      .WIDTH (WIDTH)
    ) u_multiplier (
      .clk      (gated_clk),
      .exponent (exponent_q),
      .sample_i (in_i),
      .sample_q (in_q),
      .result_i (out_i),
      .result_q (out_q)
    );
  end

endmodule
