// ============================================================================
// fft64.sv  64-point radix-2^2 streaming transform with frame shift
// ============================================================================

module fft64 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    start,
  input  logic                    inverse,
  input  logic signed [WIDTH:0]   in_i,
  input  logic signed [WIDTH:0]   in_q,
  input  logic [2:0]              frame_shift,
  output logic                    out_start,
  output logic                    out_inverse,
  output logic [2:0]              out_shift,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // --------------------------------------------------------------------------
  // First radix-4 step
  // --------------------------------------------------------------------------

  logic                    stage1_start;
  logic                    stage1_inverse;
  logic signed [WIDTH+1:0] stage1_i;
  logic signed [WIDTH+1:0] stage1_q;

  fft_butterfly #(
    .INPUT_WIDTH (WIDTH + 1),
    .DELAY       (32),
    .ROTATE      (1'b0)
  ) u_stage1 (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .start            (start),
    .inverse          (inverse),
    .in_i             (in_i),
    .in_q             (in_q),
    .next_start_early (),
    .next_start       (stage1_start),
    .next_inverse     (stage1_inverse),
    .out_i            (stage1_i),
    .out_q            (stage1_q)
  );

  logic                    stage2_start_early;
  logic                    stage2_inverse;
  logic signed [WIDTH+2:0] stage2_i;
  logic signed [WIDTH+2:0] stage2_q;

  fft_butterfly #(
    .INPUT_WIDTH (WIDTH + 2),
    .DELAY       (16),
    .ROTATE      (1'b1)
  ) u_stage2 (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .start            (stage1_start),
    .inverse          (stage1_inverse),
    .in_i             (stage1_i),
    .in_q             (stage1_q),
    .next_start_early (stage2_start_early),
    .next_start       (),
    .next_inverse     (stage2_inverse),
    .out_i            (stage2_i),
    .out_q            (stage2_q)
  );

  logic                    twiddle1_start;
  logic                    twiddle1_inverse;
  logic signed [WIDTH+2:0] twiddle1_i;
  logic signed [WIDTH+2:0] twiddle1_q;

  fft_twiddle #(
    .WIDTH  (WIDTH + 3),
    .POINTS (64)
  ) u_twiddle1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .start_early  (stage2_start_early),
    .inverse      (stage2_inverse),
    .in_i         (stage2_i),
    .in_q         (stage2_q),
    .next_start   (twiddle1_start),
    .next_inverse (twiddle1_inverse),
    .out_i        (twiddle1_i),
    .out_q        (twiddle1_q)
  );

  // --------------------------------------------------------------------------
  // Second radix-4 step
  // --------------------------------------------------------------------------

  logic                    stage3_start;
  logic                    stage3_inverse;
  logic signed [WIDTH+3:0] stage3_i;
  logic signed [WIDTH+3:0] stage3_q;

  fft_butterfly #(
    .INPUT_WIDTH (WIDTH + 3),
    .DELAY       (8),
    .ROTATE      (1'b0)
  ) u_stage3 (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .start            (twiddle1_start),
    .inverse          (twiddle1_inverse),
    .in_i             (twiddle1_i),
    .in_q             (twiddle1_q),
    .next_start_early (),
    .next_start       (stage3_start),
    .next_inverse     (stage3_inverse),
    .out_i            (stage3_i),
    .out_q            (stage3_q)
  );

  logic                    stage4_start_early;
  logic                    stage4_inverse;
  logic signed [WIDTH+4:0] stage4_i;
  logic signed [WIDTH+4:0] stage4_q;

  fft_butterfly #(
    .INPUT_WIDTH (WIDTH + 4),
    .DELAY       (4),
    .ROTATE      (1'b1)
  ) u_stage4 (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .start            (stage3_start),
    .inverse          (stage3_inverse),
    .in_i             (stage3_i),
    .in_q             (stage3_q),
    .next_start_early (stage4_start_early),
    .next_start       (),
    .next_inverse     (stage4_inverse),
    .out_i            (stage4_i),
    .out_q            (stage4_q)
  );

  logic                    twiddle2_start;
  logic                    twiddle2_inverse;
  logic signed [WIDTH+4:0] twiddle2_i;
  logic signed [WIDTH+4:0] twiddle2_q;

  fft_twiddle #(
    .WIDTH  (WIDTH + 5),
    .POINTS (16)
  ) u_twiddle2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .start_early  (stage4_start_early),
    .inverse      (stage4_inverse),
    .in_i         (stage4_i),
    .in_q         (stage4_q),
    .next_start   (twiddle2_start),
    .next_inverse (twiddle2_inverse),
    .out_i        (twiddle2_i),
    .out_q        (twiddle2_q)
  );

  // --------------------------------------------------------------------------
  // Last radix-4 step
  // --------------------------------------------------------------------------

  logic                    stage5_start;
  logic                    stage5_inverse;
  logic signed [WIDTH+5:0] stage5_i;
  logic signed [WIDTH+5:0] stage5_q;

  fft_butterfly #(
    .INPUT_WIDTH (WIDTH + 5),
    .DELAY       (2),
    .ROTATE      (1'b0)
  ) u_stage5 (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .start            (twiddle2_start),
    .inverse          (twiddle2_inverse),
    .in_i             (twiddle2_i),
    .in_q             (twiddle2_q),
    .next_start_early (),
    .next_start       (stage5_start),
    .next_inverse     (stage5_inverse),
    .out_i            (stage5_i),
    .out_q            (stage5_q)
  );

  logic                    stage6_start;
  logic                    stage6_inverse;
  logic signed [WIDTH+6:0] stage6_i;
  logic signed [WIDTH+6:0] stage6_q;

  fft_butterfly #(
    .INPUT_WIDTH (WIDTH + 6),
    .DELAY       (1),
    .ROTATE      (1'b1)
  ) u_stage6 (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .start            (stage5_start),
    .inverse          (stage5_inverse),
    .in_i             (stage5_i),
    .in_q             (stage5_q),
    .next_start_early (),
    .next_start       (stage6_start),
    .next_inverse     (stage6_inverse),
    .out_i            (stage6_i),
    .out_q            (stage6_q)
  );

  // --------------------------------------------------------------------------
  // Frame shift and output swap
  // --------------------------------------------------------------------------

  // The frame's shift is complete long before its first transform output,
  // and the next frame's shift only after this frame's last output, so the
  // shift is taken once at the first output.
  logic [5:0] age_q;
  logic       running_q;
  logic       inverse_q;
  logic [2:0] shift_q;
  logic [5:0] age;
  logic       active;
  logic       swap;
  logic [2:0] shift;

  assign active = stage6_start | running_q;
  assign age = stage6_start ? 6'd0 : age_q;
  assign swap = stage6_start ? stage6_inverse : inverse_q;
  assign shift = stage6_start ? frame_shift : shift_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      age_q <= 6'd0;
      running_q <= 1'b0;
      inverse_q <= 1'b0;
      shift_q <= 3'd0;
      out_start <= 1'b0;
    end else begin
      if (active) begin
        age_q <= age + 6'd1;
      end
      running_q <= active & (age != 6'd63);
      if (stage6_start) begin
        inverse_q <= stage6_inverse;
        shift_q <= frame_shift;
      end
      out_start <= stage6_start;
    end
  end

  assign out_inverse = inverse_q;
  assign out_shift = shift_q;

  logic signed [WIDTH+6:0] swapped_i;
  logic signed [WIDTH+6:0] swapped_q;
  logic signed [WIDTH-1:0] scaled_i;
  logic signed [WIDTH-1:0] scaled_q;

  assign swapped_i = swap ? stage6_q : stage6_i;
  assign swapped_q = swap ? stage6_i : stage6_q;

  rounding_shifter #(
    .VALUE_WIDTH  (WIDTH + 7),
    .SHIFT_WIDTH  (3),
    .RESULT_WIDTH (WIDTH)
  ) u_scale_i (
    .value  (swapped_i),
    .shift  (shift),
    .result (scaled_i)
  );

  rounding_shifter #(
    .VALUE_WIDTH  (WIDTH + 7),
    .SHIFT_WIDTH  (3),
    .RESULT_WIDTH (WIDTH)
  ) u_scale_q (
    .value  (swapped_q),
    .shift  (shift),
    .result (scaled_q)
  );

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_i <= scaled_i;
    out_q <= scaled_q;
  end

endmodule
