// ============================================================================
// transpose_buffer.sv  Planes A and B with their crossbar slices
// ============================================================================

module transpose_buffer
  import onehunga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cycle_odd,

  // Schedule, index 0 plane A and 1 plane B
  input  logic                  plane_valid [2],
  input  logic                  plane_write [2],
  input  logic                  plane_column [2],
  input  logic                  plane_wide [2],
  input  logic [5:0]            plane_row [2],
  input  logic [4:0]            plane_word [2],

  // Drain of plane B
  input  logic                  drain_read,
  input  logic [4:0]            drain_row,
  input  logic [2:0]            drain_pair,
  input  logic [4:0]            drain_shift [4],
  input  logic                  drain_end,
  input  logic [5:0]            drain_exp_in,
  input  logic [4:0]            drain_bin_in,

  // Lanes
  input  logic                  lane_out_valid [4],
  input  logic [2*IQ_WIDTH-1:0] lane_out_data [4],
  output logic                  stream_valid [2],
  output logic [2*IQ_WIDTH-1:0] stream_data [2][4],

  // Beam output
  output logic                  drain_valid,
  output logic [63:0]           drain_data,
  output logic [4:0]            drain_shift_low,
  output logic [4:0]            drain_shift_high,
  output logic [5:0]            drain_exp,
  output logic [4:0]            drain_bin,
  output logic                  drain_last
);

  logic [3:0] lane_written [2];

  // ==========================================================================
  // Plane A, T0 to T3
  // ==========================================================================

  logic        unused_valid;
  logic [63:0] unused_data;
  logic [4:0]  unused_low;
  logic [4:0]  unused_high;
  logic        unused_last;

  transpose_slice #(
    .DRAIN (1'b0)
  ) u_plane_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cycle_odd       (cycle_odd),
    .command_valid   (plane_valid[0]),
    .command_write   (plane_write[0]),
    .command_column  (plane_column[0]),
    .command_wide    (plane_wide[0]),
    .command_row     (plane_row[0]),
    .command_word    (plane_word[0]),
    .drain_read      (1'b0),
    .drain_row       (5'd0),
    .drain_pair      (3'd0),
    .drain_shift     ('{default: 5'd0}),
    .drain_end       (1'b0),
    .lane_out_valid  (lane_out_valid),
    .lane_out_data   (lane_out_data),
    .stream_valid    (stream_valid[0]),
    .stream_data     (stream_data[0]),
    .lane_written    (lane_written[0]),
    .word_valid      (unused_valid),
    .word_data       (unused_data),
    .word_shift_low  (unused_low),
    .word_shift_high (unused_high),
    .word_last       (unused_last)
  );

  // ==========================================================================
  // Plane B, T4 to T7
  // ==========================================================================

  transpose_slice #(
    .DRAIN (1'b1)
  ) u_plane_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cycle_odd       (cycle_odd),
    .command_valid   (plane_valid[1]),
    .command_write   (plane_write[1]),
    .command_column  (plane_column[1]),
    .command_wide    (plane_wide[1]),
    .command_row     (plane_row[1]),
    .command_word    (plane_word[1]),
    .drain_read      (drain_read),
    .drain_row       (drain_row),
    .drain_pair      (drain_pair),
    .drain_shift     (drain_shift),
    .drain_end       (drain_end),
    .lane_out_valid  (lane_out_valid),
    .lane_out_data   (lane_out_data),
    .stream_valid    (stream_valid[1]),
    .stream_data     (stream_data[1]),
    .lane_written    (lane_written[1]),
    .word_valid      (drain_valid),
    .word_data       (drain_data),
    .word_shift_low  (drain_shift_low),
    .word_shift_high (drain_shift_high),
    .word_last       (drain_last)
  );

  // The block exponent and the bin hold still for the whole drain
  assign drain_exp = drain_exp_in;
  assign drain_bin = drain_bin_in;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Check arming
  // Checks start once rst_n is seen low at a falling edge of clk, by when
  // the reset has cleared the state they sample, because a two-state run
  // can start the reset synchronizer high over random state. The flag is a
  // bit, which starts at 0 without an initial value that synthesis warns of.
  bit checks_armed;

  always_ff @(negedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Clock edges since rst_n was last seen low
  // A check that looks back N edges with $past waits for more than N, so
  // that its window holds nothing from before the release. The lanes enter
  // reset later than this block and can present samples that the reset
  // dropped.
  int unsigned checks_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_history <= 0;
    end else if (checks_history < 16) begin
      checks_history <= checks_history + 1;
    end
  end

  // A lane output sample pair is written within LANE_TO_BANK_WRITE cycles of
  // its first sample at the lane pins, so with the lane's output register and
  // the write edge the bound is 4 cycles for the first sample and 3 for the
  // second. Pairs start in odd cycles and are written in odd cycles.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cycle_odd && (checks_history > LANE_TO_BANK_WRITE)) begin
          assert (!($past(lane_out_valid[lane], LANE_TO_BANK_WRITE) && !(lane_written[0][lane] || lane_written[1][lane])))
            else $error("lane %0d first output sample not written within the bound", lane);
          assert (!($past(lane_out_valid[lane], LANE_TO_BANK_WRITE - 1) && !(lane_written[0][lane] || lane_written[1][lane])))
            else $error("lane %0d second output sample not written within the bound", lane);
        end
        for (int plane = 0; plane < 2; plane++) begin
          assert (!((checks_history > LANE_TO_BANK_WRITE) && lane_written[plane][lane] && !($past(lane_out_valid[lane], LANE_TO_BANK_WRITE) && $past(lane_out_valid[lane], LANE_TO_BANK_WRITE - 1))))
            else $error("plane %0d write without a lane %0d output pair", plane, lane);
        end
      end
      assert (!(stream_valid[0] && stream_valid[1]))
        else $error("both planes feed the lanes in one cycle");
      assert (!((checks_history > DRAIN_READ_LATENCY) && drain_valid && !$past(drain_read, DRAIN_READ_LATENCY - 1) && !$past(drain_read, DRAIN_READ_LATENCY)))
        else $error("drain word without a read");
    end
  end

endmodule
