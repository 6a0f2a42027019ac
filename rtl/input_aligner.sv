// ============================================================================
// input_aligner.sv  Input shift, frame bound and frame shift
// ============================================================================

module input_aligner #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    reset_n,
  input  logic                    sample_valid,
  input  logic [2*WIDTH-1:0]      sample_data,
  input  logic [4:0]              sample_shift,
  input  logic                    frame_first,
  input  logic                    frame_last,
  input  logic                    frame_inverse,
  output logic signed [WIDTH-1:0] aligned_i,
  output logic signed [WIDTH-1:0] aligned_q,
  output logic [2:0]              frame_shift
);

  localparam int BOUND_WIDTH = WIDTH + 7;

  // --------------------------------------------------------------------------
  // Input shift
  // --------------------------------------------------------------------------

  // The sample is doubled before the shift, so the rounding bit lands in
  // bit 0 and (2x >> r + 1) >> 1 equals (x + 2^(r-1)) >> r for r > 0 and x
  // for r = 0. The shift and the increment take one cycle each.
  logic signed [WIDTH:0] doubled_i;
  logic signed [WIDTH:0] doubled_q;
  logic signed [WIDTH:0] shifted_i;
  logic signed [WIDTH:0] shifted_q;
  logic signed [WIDTH:0] shifted_i_q;
  logic signed [WIDTH:0] shifted_q_q;
  logic signed [WIDTH:0] incremented_i;
  logic signed [WIDTH:0] incremented_q;

  assign doubled_i = {sample_data[WIDTH-1:0], 1'b0};
  assign doubled_q = {sample_data[2*WIDTH-1:WIDTH], 1'b0};
  assign shifted_i = doubled_i >>> sample_shift;
  assign shifted_q = doubled_q >>> sample_shift;

  // Cycles without a sample enter the transform as zeros, which the
  // increment keeps. An inverse frame enters with I and Q swapped.
  always_ff @(posedge gated_clk) begin
    if (!sample_valid) begin
      shifted_i_q <= '0;
      shifted_q_q <= '0;
    end else if (frame_inverse) begin
      shifted_i_q <= shifted_q;
      shifted_q_q <= shifted_i;
    end else begin
      shifted_i_q <= shifted_i;
      shifted_q_q <= shifted_q;
    end
  end

  assign incremented_i = shifted_i_q + (WIDTH + 1)'(1);
  assign incremented_q = shifted_q_q + (WIDTH + 1)'(1);

  always_ff @(posedge gated_clk) begin
    aligned_i <= incremented_i[WIDTH:1];
    aligned_q <= incremented_q[WIDTH:1];
  end

  // --------------------------------------------------------------------------
  // Frame bound
  // --------------------------------------------------------------------------

  logic                   first_q [3];
  logic                   last_q [4];
  logic [WIDTH-1:0]       absolute_i;
  logic [WIDTH-1:0]       absolute_q;
  logic [WIDTH:0]         magnitude_q;
  logic [BOUND_WIDTH-1:0] bound_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 3; k++) begin
        first_q[k] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        last_q[k] <= 1'b0;
      end
    end else begin
      first_q[0] <= frame_first;
      last_q[0] <= frame_last;
      for (int k = 1; k < 3; k++) begin
        first_q[k] <= first_q[k-1];
      end
      for (int k = 1; k < 4; k++) begin
        last_q[k] <= last_q[k-1];
      end
    end
  end

  // |-2^(W-1)| is 2^(W-1), which still fits W bits unsigned
  assign absolute_i = aligned_i[WIDTH-1] ? WIDTH'(-aligned_i) : WIDTH'(aligned_i);
  assign absolute_q = aligned_q[WIDTH-1] ? WIDTH'(-aligned_q) : WIDTH'(aligned_q);

  always_ff @(posedge gated_clk) begin
    magnitude_q <= (WIDTH + 1)'(absolute_i) + (WIDTH + 1)'(absolute_q);
    if (first_q[2]) begin
      bound_q <= BOUND_WIDTH'(magnitude_q);
    end else begin
      bound_q <= bound_q + BOUND_WIDTH'(magnitude_q);
    end
  end

  // --------------------------------------------------------------------------
  // Frame shift
  // --------------------------------------------------------------------------

  // The shift is the least s in 0 to 7 with bound < 2^(W-1+s), else 7
  logic [2:0] shift;

  always_comb begin
    shift = 3'd7;
    for (int s = 6; s >= 0; s--) begin
      if ((bound_q >> (WIDTH - 1 + s)) == '0) begin
        shift = 3'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_shift <= 3'd0;
    end else if (last_q[3]) begin
      frame_shift <= shift;
    end
  end

endmodule
