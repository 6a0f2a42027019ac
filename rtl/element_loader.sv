// ============================================================================
// element_loader.sv  Element beats into the double-buffered store
// ============================================================================

module element_loader
  import onehunga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cycle_odd,

  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic        elem_header,
  input  logic [63:0] elem_data,

  output logic        store_write,
  output logic [1:0]  store_bank,
  output logic [7:0]  store_address,
  output logic [63:0] store_data,

  output logic [1:0]  buf_full,
  output logic [4:0]  buf_bin [2],
  output logic [15:0] buf_range [2],
  input  logic [1:0]  buf_release,

  output logic [1:0]  loader_header_error_count,
  output logic [1:0]  loader_orphan_error_count
);

  localparam int BEATS = POINTS * POINTS / 2;

  // ==========================================================================
  // Beat capture
  // ==========================================================================

  // elem_ready is high in odd cycles, so a sample beat taken in cycle c
  // reaches the bank pins in the odd cycle c + 2. The first cycle after a
  // core reset is the exception, but no bin is open then and that beat
  // never writes.
  logic        ready_q;
  logic        accept;
  logic        beat_valid_q;
  logic        beat_header_q;
  logic [63:0] beat_data_q;
  logic        beat_clk;

  assign elem_ready = ready_q & rst_n;
  assign accept = elem_valid & elem_ready;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= elem_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_header_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      beat_header_q <= elem_header;
    end
  end

  // ==========================================================================
  // Bin state
  // ==========================================================================

  logic       header_beat;
  logic       sample_beat;
  logic       bin_active_q;
  logic [8:0] beat_count_q;
  logic       fill_index_q;
  logic       last_beat;
  logic       write_beat;

  assign header_beat = beat_valid_q & beat_header_q;
  assign sample_beat = beat_valid_q & ~beat_header_q;
  assign write_beat = sample_beat & bin_active_q;
  assign last_beat = write_beat & (beat_count_q == 9'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_active_q <= 1'b0;
      beat_count_q <= 9'd0;
      fill_index_q <= 1'b0;
    end else begin
      if (header_beat) begin
        bin_active_q <= 1'b1;
        beat_count_q <= 9'd0;
      end else if (write_beat) begin
        bin_active_q <= ~last_beat;
        beat_count_q <= beat_count_q + 9'd1;
      end

      if (last_beat) begin
        fill_index_q <= ~fill_index_q;
      end
    end
  end

  // Header fields of the buffer being filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_bin[0] <= 5'd0;
      buf_bin[1] <= 5'd0;
      buf_range[0] <= 16'd0;
      buf_range[1] <= 16'd0;
    end else if (header_beat) begin
      buf_bin[fill_index_q] <= beat_data_q[4:0];
      buf_range[fill_index_q] <= beat_data_q[31:16];
    end
  end

  // ==========================================================================
  // Store writes
  // ==========================================================================

  // Beat k holds word k mod 16 of row k div 16, and row y lives in bank
  // y mod 4 at 128 * buffer + 16 * (y div 4) + word.
  assign store_write = write_beat;
  assign store_bank = beat_count_q[5:4];
  assign store_address = {fill_index_q, beat_count_q[8:6], beat_count_q[3:0]};
  assign store_data = beat_data_q;

  // ==========================================================================
  // Buffer handshake
  // ==========================================================================

  // A buffer is reported full after its last write has reached the macro,
  // one cycle behind the launch.
  logic       complete_q;
  logic       complete_index_q;
  logic [1:0] full_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
      complete_index_q <= 1'b0;
    end else begin
      complete_q <= last_beat;
      complete_index_q <= fill_index_q;
    end
  end

  always_comb begin
    full_next = buf_full & ~buf_release;
    if (complete_q) begin
      full_next[complete_index_q] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_full <= 2'b00;
    end else begin
      buf_full <= full_next;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic fill_index_next;

  assign fill_index_next = fill_index_q ^ last_beat;

  // The register comes out of reset high, and the reset itself masks it, so
  // that a beat can transfer in the first cycle after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~cycle_odd & ~full_next[fill_index_next];
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // The counts change only at the end of even cycles, so ctl_clk, which
  // samples every second edge, sees each change. An event in an odd cycle,
  // possible only right after a core reset, waits one cycle and is added
  // with the next, so a count can step by 2. Bit 0 of a count flips on a
  // single event, as the toggle it replaces did.
  logic header_event;
  logic orphan_event;
  logic header_pending_q;
  logic orphan_pending_q;

  assign header_event = header_beat & bin_active_q;
  assign orphan_event = sample_beat & ~bin_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending_q <= 1'b0;
      orphan_pending_q <= 1'b0;
      loader_header_error_count <= 2'd0;
      loader_orphan_error_count <= 2'd0;
    end else begin
      header_pending_q <= header_event & cycle_odd;
      orphan_pending_q <= orphan_event & cycle_odd;
      if (!cycle_odd) begin
        loader_header_error_count <= loader_header_error_count + 2'(header_event) + 2'(header_pending_q);
        loader_orphan_error_count <= loader_orphan_error_count + 2'(orphan_event) + 2'(orphan_pending_q);
      end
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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (store_write && cycle_odd) !== 1'b1)
    else $error("element write launched for an even-cycle slot");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (|(buf_release & ~buf_full)) !== 1'b1)
    else $error("release of a buffer that is not full");

endmodule
