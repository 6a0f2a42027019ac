// ============================================================================
// lane_control.sv  Pass mode, coefficients and frame timing
// ============================================================================

module lane_control
  import onehunga_pkg::*;
#(
  parameter int TRANSFORM_AGE = 6,
  parameter int FRONT_SPAN = 69,
  parameter int RESULT_AGE = 7,
  parameter int BACK_SPAN = 71
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pin_reset_n,
  input  logic        test_enable,

  // Pin registers
  input  logic        pass_start,
  input  logic        pass_inverse,
  input  logic        cfg_valid,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        in_valid,

  // Active coefficients: c0, c1 + c2 and 2 c2 of each direction
  output logic [31:0] pre_phase,
  output logic [31:0] pre_step,
  output logic [31:0] pre_curvature,
  output logic [31:0] post_phase,
  output logic [31:0] post_step,
  output logic [31:0] post_curvature,

  // Input side of a frame
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_inverse,
  output logic        pre_start,
  output logic        front_enable,
  output logic        transform_start,
  output logic        transform_inverse,

  // Output side of a frame
  input  logic        reorder_start,
  input  logic        reorder_inverse,
  input  logic [2:0]  reorder_shift,
  output logic        post_start,
  output logic        back_enable,
  output logic        result_valid,
  output logic        result_first,
  output logic [2:0]  result_shift
);

  // --------------------------------------------------------------------------
  // Pass mode
  // --------------------------------------------------------------------------

  logic mode_inverse_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode_inverse_q <= 1'b0;
    end else if (pass_start) begin
      mode_inverse_q <= pass_inverse;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow coefficients
  // --------------------------------------------------------------------------

  logic [31:0] shadow [6];
  logic        shadow_write;

  assign shadow_write = cfg_valid & (cfg_addr >= CFG_PRE_C0) & (cfg_addr <= CFG_POST_C2);

  for (genvar k = 0; k < 6; k++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] value_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shadow_write & (cfg_addr[2:0] == 3'(k))),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge reset_n) begin
      if (!reset_n) begin
        value_q <= 32'd0;
      end else begin
        value_q <= cfg_data;
      end
    end

    assign shadow[k] = value_q;
  end

  // --------------------------------------------------------------------------
  // Active coefficients
  // --------------------------------------------------------------------------

  // The copy keeps c0, c1 + c2 and 2 c2, which is what the phase
  // accumulator adds.
  logic [31:0] copy_c0;
  logic [31:0] copy_c1;
  logic [31:0] copy_c2;
  logic [31:0] copy_step;
  logic        pre_clk;
  logic        post_clk;

  assign copy_c0 = pass_inverse ? shadow[3] : shadow[0];
  assign copy_c1 = pass_inverse ? shadow[4] : shadow[1];
  assign copy_c2 = pass_inverse ? shadow[5] : shadow[2];
  assign copy_step = copy_c1 + copy_c2;

  clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (pass_start & ~pass_inverse),
    .test_enable (test_enable),
    .gated_clk   (pre_clk)
  );

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (pass_start & pass_inverse),
    .test_enable (test_enable),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge pre_clk or negedge reset_n) begin
    if (!reset_n) begin
      pre_phase <= 32'd0;
      pre_step <= 32'd0;
      pre_curvature <= 32'd0;
    end else begin
      pre_phase <= copy_c0;
      pre_step <= copy_step;
      pre_curvature <= {copy_c2[30:0], 1'b0};
    end
  end

  always_ff @(posedge post_clk or negedge reset_n) begin
    if (!reset_n) begin
      post_phase <= 32'd0;
      post_step <= 32'd0;
      post_curvature <= 32'd0;
    end else begin
      post_phase <= copy_c0;
      post_step <= copy_step;
      post_curvature <= {copy_c2[30:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Input frame
  // --------------------------------------------------------------------------

  logic [5:0] input_position_q;
  logic       input_busy_q;
  logic       input_inverse_q;

  assign frame_first = in_valid & ~input_busy_q;
  assign frame_last = input_busy_q & (input_position_q == 6'd63);
  assign frame_inverse = frame_first ? mode_inverse_q : input_inverse_q;
  assign pre_start = frame_first & ~mode_inverse_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_position_q <= 6'd0;
      input_busy_q <= 1'b0;
      input_inverse_q <= 1'b0;
    end else begin
      if (frame_first) begin
        input_position_q <= 6'd1;
        input_busy_q <= 1'b1;
        input_inverse_q <= mode_inverse_q;
      end else if (input_busy_q) begin
        input_position_q <= input_position_q + 6'd1;
        input_busy_q <= ~frame_last;
      end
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

  // Frame checks
  // A sample in the second half of a forward frame starts a frame less than
  // 64 cycles after the one before. The checks stop when the rst_n pin falls,
  // because the top clears in_valid at once and the lane's own synchronizer
  // resets this logic two cycles later.
  always @(posedge clk) begin
    if (checks_armed && reset_n && pin_reset_n) begin
      assert (!(in_valid && input_busy_q && !input_inverse_q && input_position_q[5]))
        else $error("lane: frame started less than 64 cycles after the previous one");
      assert (!(!in_valid && input_busy_q && (input_inverse_q || !input_position_q[5])))
        else $error("lane: sample missing inside a frame");
    end
  end

  // --------------------------------------------------------------------------
  // Front pipeline window
  // --------------------------------------------------------------------------

  logic [6:0] front_age_q;
  logic       front_running_q;
  logic [6:0] front_age;

  assign front_age = frame_first ? 7'd0 : front_age_q;
  assign front_enable = frame_first | front_running_q;
  assign transform_inverse = input_inverse_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      front_age_q <= 7'd0;
      front_running_q <= 1'b0;
      transform_start <= 1'b0;
    end else begin
      if (front_enable) begin
        front_age_q <= front_age + 7'd1;
      end
      front_running_q <= front_enable & (front_age != 7'(FRONT_SPAN - 1));
      transform_start <= front_enable & (front_age == 7'(TRANSFORM_AGE - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Back pipeline window
  // --------------------------------------------------------------------------

  // Ages count from reorder_start, which comes ahead of output 0 by the
  // table read time. A frame's window may still run when the next frame
  // reaches that point, and restarting the count then keeps it open.
  logic [6:0] back_age_q;
  logic       back_running_q;
  logic       back_inverse_q;
  logic [2:0] back_shift_q;
  logic [6:0] back_age;

  assign back_age = reorder_start ? 7'd0 : back_age_q;
  assign back_enable = reorder_start | back_running_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      back_age_q <= 7'd0;
      back_running_q <= 1'b0;
      back_inverse_q <= 1'b0;
      back_shift_q <= 3'd0;
      post_start <= 1'b0;
    end else begin
      if (back_enable) begin
        back_age_q <= back_age + 7'd1;
      end
      back_running_q <= back_enable & (back_age != 7'(BACK_SPAN - 1));
      if (reorder_start) begin
        back_inverse_q <= reorder_inverse;
        back_shift_q <= reorder_shift;
      end
      post_start <= reorder_start & reorder_inverse;
    end
  end

  // --------------------------------------------------------------------------
  // Result frame
  // --------------------------------------------------------------------------

  logic [5:0] result_position_q;
  logic       result_active_q;
  logic       result_inverse_q;
  logic [2:0] result_shift_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_position_q <= 6'd0;
      result_active_q <= 1'b0;
      result_inverse_q <= 1'b0;
      result_shift_q <= 3'd0;
    end else begin
      if (back_running_q && back_age == 7'(RESULT_AGE - 1)) begin
        result_position_q <= 6'd0;
        result_active_q <= 1'b1;
        result_inverse_q <= back_inverse_q;
        result_shift_q <= back_shift_q;
      end else if (result_active_q) begin
        result_position_q <= result_position_q + 6'd1;
        result_active_q <= (result_position_q != 6'd63);
      end
    end
  end

  // An inverse frame keeps only its first 32 outputs
  assign result_valid = result_active_q & (~result_inverse_q | ~result_position_q[5]);
  assign result_first = result_active_q & (result_position_q == 6'd0);
  assign result_shift = result_shift_q;

endmodule
