// ============================================================================
// phase_generator.sv  Quadratic phase and quarter-wave weight lookup
// ============================================================================

module phase_generator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_enable,

  // Active coefficients: c0, c1 + c2 and 2 c2
  input  logic [31:0]        pre_phase,
  input  logic [31:0]        pre_step,
  input  logic [31:0]        pre_curvature,
  input  logic [31:0]        post_phase,
  input  logic [31:0]        post_step,
  input  logic [31:0]        post_curvature,

  // Runs of 32 weights
  input  logic               pre_start,
  input  logic               post_start,

  // Sine table
  output logic               read_enable,
  output logic [7:0]         read_address,
  input  logic [31:0]        table_data,

  // Weight, with the read data
  output logic               pre_select,
  output logic               post_select,
  output logic signed [15:0] weight_i,
  output logic signed [15:0] weight_q,
  output logic               negate_i,
  output logic               negate_q
);

  // Pre-weight runs of forward frames and post-weight runs of inverse frames
  // never overlap, so one accumulator serves both.

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  logic       run_busy_q;
  logic       run_post_q;
  logic [4:0] run_count_q;
  logic       run_start;
  logic       run_post;
  logic       active;
  logic [4:0] run_count;

  assign run_start = pre_start | post_start;
  assign run_post = run_start ? post_start : run_post_q;
  assign active = run_start | run_busy_q;
  assign run_count = run_start ? 5'd0 : run_count_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run_busy_q <= 1'b0;
      run_post_q <= 1'b0;
      run_count_q <= 5'd0;
    end else begin
      if (active) begin
        run_count_q <= run_count + 5'd1;
      end
      run_busy_q <= active & (run_count != 5'd31);
      run_post_q <= run_post;
    end
  end

  // Check arming
  // Checks start once reset_n is seen low at a falling edge of clk, by when
  // the reset has cleared the state they sample, because a two-state run
  // can start the reset synchronizer high over random state. The flag is a
  // bit, which starts at 0 without an initial value that synthesis warns of.
  bit checks_armed;

  always_ff @(negedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(run_start && (run_busy_q || (pre_start && post_start))))
        else $error("lane: pre-weight and post-weight reads overlap");
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  // p(0) = c0 is used directly in the first cycle of a run. The registers
  // then hold p(n) and d(n) = c1 + c2 + 2 n c2 for the next sample.
  logic [31:0] start_phase;
  logic [31:0] start_step;
  logic [31:0] curvature;
  logic [31:0] phase_q;
  logic [31:0] step_q;
  logic [31:0] phase;
  logic [31:0] step;
  logic        accumulator_clk;

  assign start_phase = run_post ? post_phase : pre_phase;
  assign start_step = run_post ? post_step : pre_step;
  assign curvature = run_post ? post_curvature : pre_curvature;
  assign phase = run_start ? start_phase : phase_q;
  assign step = run_start ? start_step : step_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    phase_q <= phase + step;
    step_q <= step + curvature;
  end

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------

  // Bits 31:30 are the quadrant and bits 29:21 the index i. Word i holds
  // entry i for i < 256, and word 511 - i holds it in the high half above.
  logic [1:0] quadrant;
  logic       mirror;

  assign quadrant = phase[31:30];
  assign mirror = phase[29];
  assign read_enable = active;
  assign read_address = mirror ? ~phase[28:21] : phase[28:21];

  // Read attributes travel with the read through the address register, the
  // macro and the capture register. They are decoded here, so that only
  // one multiplexer follows the capture register. Quadrants 0 to 3 give
  // (C, S), (-S, C), (-C, -S) and (S, -C), and the I part takes the low
  // half of the word when exactly one of the quadrant's low bit and the
  // mirror bit is set.
  logic [2:0] read_valid_q;
  logic [2:0] read_post_q;
  logic [2:0] low_half_q;
  logic [2:0] negate_i_q;
  logic [2:0] negate_q_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_q <= 3'd0;
      read_post_q <= 3'd0;
      low_half_q <= 3'd0;
      negate_i_q <= 3'd0;
      negate_q_q <= 3'd0;
    end else begin
      read_valid_q <= {read_valid_q[1:0], active};
      read_post_q <= {read_post_q[1:0], run_post};
      low_half_q <= {low_half_q[1:0], quadrant[0] ^ mirror};
      negate_i_q <= {negate_i_q[1:0], quadrant[0] ^ quadrant[1]};
      negate_q_q <= {negate_q_q[1:0], quadrant[1]};
    end
  end

  assign pre_select = read_valid_q[2] & ~read_post_q[2];
  assign post_select = read_valid_q[2] & read_post_q[2];

  // --------------------------------------------------------------------------
  // Weight
  // --------------------------------------------------------------------------

  assign weight_i = low_half_q[2] ? table_data[15:0] : table_data[31:16];
  assign weight_q = low_half_q[2] ? table_data[31:16] : table_data[15:0];
  assign negate_i = negate_i_q[2];
  assign negate_q = negate_q_q[2];

endmodule
