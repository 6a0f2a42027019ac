// ============================================================================
// lane.sv  Lane partition: weights, 64-point transform, reorder
// ============================================================================

module lane
  import onehunga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic                  pass_start,
  input  logic [1:0]            pass_mode,
  input  logic                  cfg_valid,
  input  logic [8:0]            cfg_addr,
  input  logic [31:0]           cfg_data,
  input  logic                  in_valid,
  input  logic [2*IQ_WIDTH-1:0] in_data,
  input  logic [4:0]            in_shift,
  input  logic                  kern_valid,
  input  logic [2*IQ_WIDTH-1:0] kern_data,
  output logic                  out_valid,
  output logic                  out_first,
  output logic [2*IQ_WIDTH-1:0] out_data,
  output logic [2:0]            out_exp
);

  localparam int W = IQ_WIDTH;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Front ages count from the cycle in which the first sample of a frame
  // leaves its pin register (t + 1). READ_AGE is the pin cycle, counted from
  // t, in which the reorder output register holds output 0.
  localparam int WEIGHT_LATENCY = 4;
  localparam int ALIGNER_LATENCY = 2;
  localparam int PRE_DELAY = WEIGHT_LATENCY - ALIGNER_LATENCY;
  localparam int MULTIPLIER_LATENCY = 2;
  localparam int TRANSFORM_AGE = WEIGHT_LATENCY + MULTIPLIER_LATENCY;
  localparam int FRONT_SPAN = TRANSFORM_AGE + FRAME - 1;
  localparam int TRANSFORM_LATENCY = 74;
  localparam int REORDER_LATENCY = 50;
  localparam int READ_AGE = 1 + TRANSFORM_AGE + TRANSFORM_LATENCY + REORDER_LATENCY;

  // The reorder announces a frame BACK_LEAD cycles before output 0, so that
  // the post-weight read, issued one cycle later, meets output 0 at the post
  // multiplier. Back ages count from that announcement.
  localparam int BACK_LEAD = WEIGHT_LATENCY + 1;
  localparam int RESULT_AGE = BACK_LEAD + MULTIPLIER_LATENCY;
  localparam int BACK_SPAN = RESULT_AGE + FRAME;

  // Offsets at the pins, from the first sample's pin cycle t. A cfg word
  // and the first sample leave their pin registers together, and both reach
  // the table's address register in that cycle.
  if (LANE_LATENCY != READ_AGE + MULTIPLIER_LATENCY + 1 || LANE_LATENCY % 2 != 0) begin : g_latency_check
    $error("LANE_LATENCY does not match the pipeline or is odd");
  end
  if (LANE_TABLE_PRE_OFFSET != 0) begin : g_pre_offset_check
    $error("LANE_TABLE_PRE_OFFSET does not match the pipeline");
  end
  if (LANE_TABLE_POST_OFFSET != READ_AGE - WEIGHT_LATENCY - 1) begin : g_post_offset_check
    $error("LANE_TABLE_POST_OFFSET does not match the pipeline");
  end
  if (LANE_KERNEL_OFFSET != READ_AGE - 2) begin : g_kernel_offset_check
    $error("LANE_KERNEL_OFFSET does not match the pipeline");
  end

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------

  logic reset_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = 4'b0;

  // --------------------------------------------------------------------------
  // Input pin registers
  // --------------------------------------------------------------------------

  // Rows and columns take the same arithmetic, so only the direction bit of
  // pass_mode is kept. Kernel samples arrive at a fixed offset from the
  // frame, so kern_valid carries nothing the lane needs.
  logic           pass_start_q;
  logic           pass_inverse_q;
  logic           cfg_valid_q;
  logic [8:0]     cfg_addr_q;
  logic [31:0]    cfg_data_q;
  logic           in_valid_q;
  logic [2*W-1:0] in_data_q;
  logic [4:0]     in_shift_q;
  logic [2*W-1:0] kern_data_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_start_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      cfg_valid_q <= cfg_valid;
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_inverse_q <= pass_mode[0];
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    in_data_q <= in_data;
    in_shift_q <= in_shift;
    kern_data_q <= kern_data;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [31:0] pre_phase;
  logic [31:0] pre_step;
  logic [31:0] pre_curvature;
  logic [31:0] post_phase;
  logic [31:0] post_step;
  logic [31:0] post_curvature;
  logic        frame_first;
  logic        frame_last;
  logic        frame_inverse;
  logic        pre_start;
  logic        front_enable;
  logic        transform_start;
  logic        transform_inverse;
  logic        reorder_start;
  logic        reorder_inverse;
  logic [2:0]  reorder_shift;
  logic        post_start;
  logic        back_enable;
  logic        result_valid;
  logic        result_first;
  logic [2:0]  result_shift;

  lane_control #(
    .TRANSFORM_AGE (TRANSFORM_AGE),
    .FRONT_SPAN    (FRONT_SPAN),
    .RESULT_AGE    (RESULT_AGE),
    .BACK_SPAN     (BACK_SPAN)
  ) u_control (
    .clk               (clk),
    .reset_n           (reset_n),
    .pin_reset_n       (rst_n),
    .test_enable       (scan_en),
    .pass_start        (pass_start_q),
    .pass_inverse      (pass_inverse_q),
    .cfg_valid         (cfg_valid_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_data          (cfg_data_q),
    .in_valid          (in_valid_q),
    .pre_phase         (pre_phase),
    .pre_step          (pre_step),
    .pre_curvature     (pre_curvature),
    .post_phase        (post_phase),
    .post_step         (post_step),
    .post_curvature    (post_curvature),
    .frame_first       (frame_first),
    .frame_last        (frame_last),
    .frame_inverse     (frame_inverse),
    .pre_start         (pre_start),
    .front_enable      (front_enable),
    .transform_start   (transform_start),
    .transform_inverse (transform_inverse),
    .reorder_start     (reorder_start),
    .reorder_inverse   (reorder_inverse),
    .reorder_shift     (reorder_shift),
    .post_start        (post_start),
    .back_enable       (back_enable),
    .result_valid      (result_valid),
    .result_first      (result_first),
    .result_shift      (result_shift)
  );

  logic front_clk;
  logic back_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // --------------------------------------------------------------------------
  // Input alignment
  // --------------------------------------------------------------------------

  logic signed [W-1:0] aligned_i;
  logic signed [W-1:0] aligned_q;
  logic [2:0]          frame_shift;

  input_aligner #(
    .WIDTH (W)
  ) u_aligner (
    .clk           (clk),
    .gated_clk     (front_clk),
    .reset_n       (reset_n),
    .sample_valid  (in_valid_q),
    .sample_data   (in_data_q),
    .sample_shift  (in_shift_q),
    .frame_first   (frame_first),
    .frame_last    (frame_last),
    .frame_inverse (frame_inverse),
    .aligned_i     (aligned_i),
    .aligned_q     (aligned_q),
    .frame_shift   (frame_shift)
  );

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  logic               table_read;
  logic [7:0]         table_address;
  logic [31:0]        table_data;
  logic               pre_select;
  logic               post_select;
  logic signed [15:0] table_weight_i;
  logic signed [15:0] table_weight_q;
  logic               table_negate_i;
  logic               table_negate_q;

  phase_generator u_phase (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .pre_phase      (pre_phase),
    .pre_step       (pre_step),
    .pre_curvature  (pre_curvature),
    .post_phase     (post_phase),
    .post_step      (post_step),
    .post_curvature (post_curvature),
    .pre_start      (pre_start),
    .post_start     (post_start),
    .read_enable    (table_read),
    .read_address   (table_address),
    .table_data     (table_data),
    .pre_select     (pre_select),
    .post_select    (post_select),
    .weight_i       (table_weight_i),
    .weight_q       (table_weight_q),
    .negate_i       (table_negate_i),
    .negate_q       (table_negate_q)
  );

  sine_table u_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (table_read),
    .read_address  (table_address),
    .write_enable  (cfg_valid_q & ~cfg_addr_q[8]),
    .write_address (cfg_addr_q[7:0]),
    .write_data    (cfg_data_q),
    .read_data     (table_data)
  );

  // --------------------------------------------------------------------------
  // Pre-weight
  // --------------------------------------------------------------------------

  // Inverse frames and the zero half of forward frames take a weight of
  // exactly 1, written as -(-2^15) with the negate flag, which passes the
  // sample unchanged.
  localparam logic signed [15:0] UNIT_WEIGHT = 16'sh8000;

  logic [2*W-1:0]     pre_sample;
  logic signed [15:0] pre_weight_i_q;
  logic signed [15:0] pre_weight_q_q;
  logic               pre_negate_i_q;
  logic               pre_negate_q_q;
  logic signed [W:0]  weighted_i;
  logic signed [W:0]  weighted_q;

  sample_delay #(
    .WIDTH (2 * W),
    .DEPTH (PRE_DELAY)
  ) u_pre_delay (
    .clk      (front_clk),
    .in_data  ({aligned_q, aligned_i}),
    .out_data (pre_sample)
  );

  always_ff @(posedge front_clk) begin
    if (pre_select) begin
      pre_weight_i_q <= table_weight_i;
      pre_weight_q_q <= table_weight_q;
      pre_negate_i_q <= table_negate_i;
      pre_negate_q_q <= table_negate_q;
    end else begin
      pre_weight_i_q <= UNIT_WEIGHT;
      pre_weight_q_q <= 16'sd0;
      pre_negate_i_q <= 1'b1;
      pre_negate_q_q <= 1'b0;
    end
  end

  complex_multiplier #(
    .SAMPLE_WIDTH (W),
    .WEIGHT_WIDTH (16),
    .FRACTION     (WEIGHT_FRAC),
    .RESULT_WIDTH (W + 1)
  ) u_pre_multiplier (
    .clk      (front_clk),
    .sample_i (pre_sample[W-1:0]),
    .sample_q (pre_sample[2*W-1:W]),
    .weight_i (pre_weight_i_q),
    .weight_q (pre_weight_q_q),
    .negate_i (pre_negate_i_q),
    .negate_q (pre_negate_q_q),
    .result_i (weighted_i),
    .result_q (weighted_q)
  );

  // --------------------------------------------------------------------------
  // Transform and reorder
  // --------------------------------------------------------------------------

  logic                spectrum_start;
  logic                spectrum_inverse;
  logic [2:0]          spectrum_shift;
  logic signed [W-1:0] spectrum_i;
  logic signed [W-1:0] spectrum_q;
  logic signed [W-1:0] ordered_i;
  logic signed [W-1:0] ordered_q;

  fft64 #(
    .WIDTH (W)
  ) u_fft (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .start       (transform_start),
    .inverse     (transform_inverse),
    .in_i        (weighted_i),
    .in_q        (weighted_q),
    .frame_shift (frame_shift),
    .out_start   (spectrum_start),
    .out_inverse (spectrum_inverse),
    .out_shift   (spectrum_shift),
    .out_i       (spectrum_i),
    .out_q       (spectrum_q)
  );

  frame_reorder #(
    .WIDTH      (W),
    .START_LEAD (BACK_LEAD)
  ) u_reorder (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .in_start    (spectrum_start),
    .in_inverse  (spectrum_inverse),
    .in_shift    (spectrum_shift),
    .in_i        (spectrum_i),
    .in_q        (spectrum_q),
    .out_start   (reorder_start),
    .out_inverse (reorder_inverse),
    .out_shift   (reorder_shift),
    .out_i       (ordered_i),
    .out_q       (ordered_q)
  );

  // --------------------------------------------------------------------------
  // Kernel or post-weight
  // --------------------------------------------------------------------------

  // A kernel component is widened to 16 bits with zeros below
  logic signed [15:0]  kernel_i;
  logic signed [15:0]  kernel_q;
  logic signed [15:0]  post_weight_i_q;
  logic signed [15:0]  post_weight_q_q;
  logic                post_negate_i_q;
  logic                post_negate_q_q;
  logic signed [W-1:0] result_i;
  logic signed [W-1:0] result_q;

  assign kernel_i = 16'(kern_data_q[W-1:0]) << (16 - W);
  assign kernel_q = 16'(kern_data_q[2*W-1:W]) << (16 - W);

  always_ff @(posedge back_clk) begin
    if (post_select) begin
      post_weight_i_q <= table_weight_i;
      post_weight_q_q <= table_weight_q;
      post_negate_i_q <= table_negate_i;
      post_negate_q_q <= table_negate_q;
    end else begin
      post_weight_i_q <= kernel_i;
      post_weight_q_q <= kernel_q;
      post_negate_i_q <= 1'b0;
      post_negate_q_q <= 1'b0;
    end
  end

  complex_multiplier #(
    .SAMPLE_WIDTH (W),
    .WEIGHT_WIDTH (16),
    .FRACTION     (WEIGHT_FRAC),
    .RESULT_WIDTH (W)
  ) u_post_multiplier (
    .clk      (back_clk),
    .sample_i (ordered_i),
    .sample_q (ordered_q),
    .weight_i (post_weight_i_q),
    .weight_q (post_weight_q_q),
    .negate_i (post_negate_i_q),
    .negate_q (post_negate_q_q),
    .result_i (result_i),
    .result_q (result_q)
  );

  // --------------------------------------------------------------------------
  // Output pin registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_exp <= 3'd0;
    end else begin
      out_valid <= result_valid;
      out_first <= result_first;
      out_exp <= result_shift;
    end
  end

  always_ff @(posedge back_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= {result_q, result_i};
    end
  end

endmodule
