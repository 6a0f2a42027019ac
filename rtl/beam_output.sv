// ============================================================================
// beam_output.sv  Drain alignment, skid buffer and beam beats
// ============================================================================

module beam_output
  import onehunga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drain_valid,
  input  logic [63:0] drain_data,
  input  logic [4:0]  drain_shift_low,
  input  logic [4:0]  drain_shift_high,
  input  logic [5:0]  drain_exp,
  input  logic [4:0]  drain_bin,
  input  logic        drain_last,
  output logic        drain_ready,

  output logic        beam_valid,
  input  logic        beam_ready,
  output logic        beam_last,
  output logic [4:0]  beam_bin,
  output logic [5:0]  beam_exp,
  output logic [63:0] beam_data,

  output logic        beam_busy,
  output logic [31:0] beam_count
);

  localparam int W = IQ_WIDTH;

  // A read issued in cycle c arrives in c + DRAIN_READ_LATENCY and enters
  // the buffer two cycles later, after the input and alignment registers, so
  // DRAIN_READ_LATENCY + 3 words can be on their way when drain_ready is
  // decided. Two entries more keep the stream going at one word per cycle
  // while beam_ready stays high.
  localparam int DEPTH = DRAIN_READ_LATENCY + 5;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int READY_LIMIT = DEPTH - DRAIN_READ_LATENCY - 3;

  typedef struct packed {
    logic        last;
    logic [4:0]  bin;
    logic [5:0]  exp;
    logic [63:0] data;
  } beat_t;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [4:0]  in_shift_q [2];
  logic [5:0]  in_exp_q;
  logic [4:0]  in_bin_q;
  logic        in_last_q;
  logic        in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= drain_data;
    in_shift_q[0] <= drain_shift_low;
    in_shift_q[1] <= drain_shift_high;
    in_exp_q <= drain_exp;
    in_bin_q <= drain_bin;
    in_last_q <= drain_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= drain_valid;
    end
  end

  // ==========================================================================
  // Exponent alignment
  // ==========================================================================

  // round(v, r) is v >>> r plus the last bit shifted out, which never
  // overflows. Shifts of W and more all give zero, so r is clamped to W.
  // The value is extended by a zero below, so index r picks bit r - 1 and
  // a shift of zero adds nothing. The shift and the rounding bit are
  // registered, and the addition is made on the way into the buffer.
  logic                align_valid_q;
  logic [W-1:0]        align_value_q [4];
  logic [3:0]          align_round_q;
  logic [5:0]          align_exp_q;
  logic [4:0]          align_bin_q;
  logic                align_last_q;
  logic                align_clk;
  logic [63:0]         aligned;

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_exp_q <= in_exp_q;
    align_bin_q <= in_bin_q;
    align_last_q <= in_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= in_valid_q;
    end
  end

  for (genvar field = 0; field < 4; field++) begin : g_field

    logic [4:0]          shift;
    logic [4:0]          shift_clamped;
    logic signed [W-1:0] value;
    logic signed [W-1:0] shifted;
    logic [W:0]          extended;
    logic [W-1:0]        rounded;

    assign shift = in_shift_q[field / 2];
    assign shift_clamped = (shift > 5'(W)) ? 5'(W) : shift;
    assign value = in_data_q[16 * field + 15 -: W];
    assign shifted = value >>> shift_clamped;
    assign extended = {value, 1'b0};

    always_ff @(posedge align_clk) begin
      align_value_q[field] <= shifted;
      align_round_q[field] <= extended[shift_clamped];
    end

    assign rounded = align_value_q[field] + W'(align_round_q[field]);

    if (W < 16) begin : g_pad
      assign aligned[16 * field +: 16] = {rounded, (16 - W)'(0)};
    end else begin : g_full
      assign aligned[16 * field +: 16] = rounded;
    end

  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  beat_t                    entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     push;
  logic                     pop;
  logic                     out_free;

  assign push = align_valid_q;
  assign out_free = ~beam_valid | beam_ready;
  assign pop = out_free & (count_q != '0);
  assign count_next = count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic  entry_load;
    logic  entry_clk;
    beat_t entry_q;

    assign entry_load = push & (write_pointer_q == POINTER_WIDTH'(index));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= '{last: align_last_q, bin: align_bin_q, exp: align_exp_q, data: aligned};
    end

    assign entry[index] = entry_q;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      drain_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      drain_ready <= (count_next <= COUNT_WIDTH'(READY_LIMIT));
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  beat_t head;

  assign head = entry[read_pointer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
    end else if (out_free) begin
      beam_valid <= pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_last <= 1'b0;
      beam_bin <= 5'd0;
      beam_exp <= 6'd0;
    end else if (pop) begin
      beam_last <= head.last;
      beam_bin <= head.bin;
      beam_exp <= head.exp;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beam_data <= head.data;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // beam_count counts beam_last transfers since the core reset
  logic last_transfer;
  logic count_clk;

  assign last_transfer = beam_valid & beam_ready & beam_last;
  assign beam_busy = in_valid_q | align_valid_q | (count_q != '0) | beam_valid;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (last_transfer),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_count <= 32'd0;
    end else begin
      beam_count <= beam_count + 32'd1;
    end
  end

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

  // Only definite violations count, so that unknown state before the first
  // reset trips no check.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (push && !pop && (count_q == COUNT_WIDTH'(DEPTH))) !== 1'b1)
    else $error("beam skid buffer overflow");

endmodule
