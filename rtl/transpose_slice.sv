// ============================================================================
// transpose_slice.sv  Four banks of one plane and their crossbar
// ============================================================================

module transpose_slice
  import onehunga_pkg::*;
#(
  parameter bit DRAIN = 1'b0
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cycle_odd,

  // Schedule command
  input  logic                  command_valid,
  input  logic                  command_write,
  input  logic                  command_column,
  input  logic                  command_wide,
  input  logic [5:0]            command_row,
  input  logic [4:0]            command_word,

  // Drain pair read, straight to the bank pins
  input  logic                  drain_read,
  input  logic [4:0]            drain_row,
  input  logic [2:0]            drain_pair,
  input  logic [4:0]            drain_shift [4],
  input  logic                  drain_end,

  // Lane streams
  input  logic                  lane_out_valid [4],
  input  logic [2*IQ_WIDTH-1:0] lane_out_data [4],
  output logic                  stream_valid,
  output logic [2*IQ_WIDTH-1:0] stream_data [4],
  output logic [3:0]            lane_written,

  // Drain words
  output logic                  word_valid,
  output logic [63:0]           word_data,
  output logic [4:0]            word_shift_low,
  output logic [4:0]            word_shift_high,
  output logic                  word_last
);

  localparam int W = IQ_WIDTH;
  localparam int PAD = FIELD_WIDTH - W;

  // A lane sample as two 16-bit memory fields and back
  function automatic logic [31:0] to_memory(input logic [2*W-1:0] sample);
    logic [15:0] field_i;
    logic [15:0] field_q;
    field_i = 16'(sample[W-1:0]) << PAD;
    field_q = 16'(sample[2*W-1:W]) << PAD;
    return {field_q, field_i};
  endfunction

  function automatic logic [2*W-1:0] from_memory(input logic [31:0] field);
    return {field[31 -: W], field[15 -: W]};
  endfunction

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic       command_valid_q;
  logic       command_write_q;
  logic       command_column_q;
  logic       command_wide_q;
  logic [5:0] command_row_q;
  logic [4:0] command_word_q;
  logic       command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= command_valid;
    end
  end

  always_ff @(posedge command_clk) begin
    command_write_q <= command_write;
    command_column_q <= command_column;
    command_wide_q <= command_wide;
    command_row_q <= command_row;
    command_word_q <= command_word;
  end

  // ==========================================================================
  // Write holding registers
  // ==========================================================================

  // Each lane's sample is held for one cycle, so a bank gets the first
  // sample of a pair from here and the second straight from the lane.
  logic [2*W-1:0] hold_q [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_hold

    logic           hold_clk;
    logic [2*W-1:0] held_q;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (lane_out_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    // One register per gated clock, since an array written under several
    // clocks is read as a memory by some tools
    always_ff @(posedge hold_clk) begin
      held_q <= lane_out_data[lane];
    end

    assign hold_q[lane] = held_q;

  end

  // ==========================================================================
  // Bank selection
  // ==========================================================================

  // Row mode: lane i takes word j of row 4f + i. Column mode: words 2f and
  // 2f + 1 of rows k and k + 1, lane i taking column 4f + i. With
  // bank = (r + 2w + w div 2) mod 4 both patterns cover the four banks, and
  // bank b serves the request at offset (b - select) mod 4.
  logic [1:0] select;
  logic [1:0] drain_select;

  always_comb begin
    if (command_column_q) begin
      select = 2'(command_row_q[1:0] + command_word_q[1:0]);
    end else begin
      select = 2'({command_word_q[0], 1'b0} + command_word_q[2:1]);
    end
    drain_select = 2'(drain_row[1:0] + drain_pair[1:0]);
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [63:0] bank_data [4];
  logic [3:0]  bank_enable_q;
  logic [3:0]  bank_write_q;
  logic [7:0]  address_next_all [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic [1:0]  offset;
    logic [1:0]  drain_offset;
    logic        enable_next;
    logic        write_next;
    logic [7:0]  address_next;
    logic [31:0] low_next;
    logic [31:0] high_next;
    logic [7:0]  address_q;
    logic [63:0] data_q;
    logic        address_clk;
    logic        data_clk;

    assign offset = 2'(bank - select);
    assign drain_offset = 2'(bank - drain_select);
    assign write_next = command_valid_q & command_write_q;

    always_comb begin
      enable_next = command_valid_q;
      if (command_column_q) begin
        address_next = {command_row_q[5:1], offset[0], command_word_q[2:1]};
      end else if (command_wide_q) begin
        address_next = {command_row_q[2:0], offset, command_word_q[4:2]};
      end else begin
        address_next = {1'b0, command_row_q[2:0], offset, command_word_q[3:2]};
      end
      if (DRAIN && !command_valid_q) begin
        enable_next = drain_read & ~drain_offset[0];
        address_next = {1'b0, drain_row, drain_pair[2:1]};
      end
    end

    // Column mode: offset bit 0 picks row k or k + 1 (held or live sample),
    // bit 1 the word and so the lane pair.
    always_comb begin
      if (command_column_q) begin
        low_next = to_memory(offset[0] ? lane_out_data[2 * offset[1]] : hold_q[2 * offset[1]]);
        high_next = to_memory(offset[0] ? lane_out_data[2 * offset[1] + 1] : hold_q[2 * offset[1] + 1]);
      end else begin
        low_next = to_memory(hold_q[offset]);
        high_next = to_memory(lane_out_data[offset]);
      end
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (enable_next),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_next),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable_q[bank] <= 1'b0;
        bank_write_q[bank] <= 1'b0;
      end else begin
        bank_enable_q[bank] <= enable_next;
        bank_write_q[bank] <= write_next;
      end
    end

    always_ff @(posedge address_clk) begin
      address_q <= address_next;
    end

    always_ff @(posedge data_clk) begin
      data_q <= {high_next, low_next};
    end

    assign address_next_all[bank] = address_next;

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable_q[bank]),
      .write      (bank_write_q[bank]),
      .address    (address_q),
      .write_data (data_q),
      .write_mask (2'b11),
      .read_data  (bank_data[bank])
    );

  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Stage 1 is the bank pin cycle, stage 3 the cycle in which the wrapper's
  // capture register holds the word.
  logic       tag_read_q [1:3];
  logic       tag_column_q [1:3];
  logic [1:0] tag_select_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        tag_read_q[stage] <= 1'b0;
      end
    end else begin
      tag_read_q[1] <= command_valid_q & ~command_write_q;
      tag_read_q[2] <= tag_read_q[1];
      tag_read_q[3] <= tag_read_q[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_column_q[1] <= command_column_q;
    tag_select_q[1] <= select;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_column_q[stage] <= tag_column_q[stage - 1];
      tag_select_q[stage] <= tag_select_q[stage - 1];
    end
  end

  // ==========================================================================
  // Lane read streams
  // ==========================================================================

  logic           second_q;
  logic [2*W-1:0] first_sample [4];
  logic [2*W-1:0] second_sample [4];
  logic [2*W-1:0] second_hold_q [4];
  logic           stream_load;
  logic           stream_clk;
  logic           second_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (tag_column_q[3]) begin
        // Rows k and k + 1 of column 4f + i
        first_sample[lane] = from_memory(bank_data[2'(tag_select_q[3] + 2'(2 * (lane / 2)))][32 * (lane % 2) +: 32]);
        second_sample[lane] = from_memory(bank_data[2'(tag_select_q[3] + 2'(2 * (lane / 2) + 1))][32 * (lane % 2) +: 32]);
      end else begin
        // Both samples of word j of row 4f + i
        first_sample[lane] = from_memory(bank_data[2'(tag_select_q[3] + 2'(lane))][31:0]);
        second_sample[lane] = from_memory(bank_data[2'(tag_select_q[3] + 2'(lane))][63:32]);
      end
    end
  end

  assign stream_load = tag_read_q[3] | second_q;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_load),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (tag_read_q[3]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      second_q <= tag_read_q[3];
      stream_valid <= stream_load;
    end
  end

  always_ff @(posedge stream_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      stream_data[lane] <= tag_read_q[3] ? first_sample[lane] : second_hold_q[lane];
    end
  end

  always_ff @(posedge second_clk) begin
    second_hold_q <= second_sample;
  end

  // ==========================================================================
  // Lane write map
  // ==========================================================================

  // Every write of a pass covers all four banks and so takes a sample pair
  // of each lane.
  assign lane_written = {4{&(bank_enable_q & bank_write_q)}};

  // ==========================================================================
  // Drain words
  // ==========================================================================

  if (DRAIN) begin : g_drain

    // The first word of a pair leaves straight from the capture register,
    // the second one cycle later from a holding register.
    logic        drain_tag_q [1:3];
    logic [1:0]  drain_select_q [1:3];
    logic [4:0]  drain_shift_q [1:3][4];
    logic        drain_end_q [1:3];
    logic        drain_second_q;
    logic [63:0] drain_hold_q;
    logic [4:0]  drain_hold_shift_q [2];
    logic        drain_last_q;
    logic        drain_hold_clk;
    logic        drain_word_valid;
    logic [63:0] drain_word_data;
    logic [4:0]  drain_word_low;
    logic [4:0]  drain_word_high;
    logic        drain_word_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 1; stage <= 3; stage++) begin
          drain_tag_q[stage] <= 1'b0;
        end
        drain_second_q <= 1'b0;
      end else begin
        drain_tag_q[1] <= drain_read & ~command_valid_q;
        drain_tag_q[2] <= drain_tag_q[1];
        drain_tag_q[3] <= drain_tag_q[2];
        drain_second_q <= drain_tag_q[3];
      end
    end

    always_ff @(posedge clk) begin
      drain_select_q[1] <= drain_select;
      drain_shift_q[1] <= drain_shift;
      drain_end_q[1] <= drain_end;
      for (int stage = 2; stage <= 3; stage++) begin
        drain_select_q[stage] <= drain_select_q[stage - 1];
        drain_shift_q[stage] <= drain_shift_q[stage - 1];
        drain_end_q[stage] <= drain_end_q[stage - 1];
      end
    end

    clock_gate u_drain_hold_gate (
      .clk         (clk),
      .enable      (drain_tag_q[3]),
      .test_enable (scan_en),
      .gated_clk   (drain_hold_clk)
    );

    always_ff @(posedge drain_hold_clk) begin
      drain_hold_q <= bank_data[2'(drain_select_q[3] + 2'd2)];
      drain_hold_shift_q[0] <= drain_shift_q[3][2];
      drain_hold_shift_q[1] <= drain_shift_q[3][3];
      drain_last_q <= drain_end_q[3];
    end

    assign drain_word_valid = drain_tag_q[3] | drain_second_q;
    assign drain_word_data = drain_tag_q[3] ? bank_data[drain_select_q[3]] : drain_hold_q;
    assign drain_word_low = drain_tag_q[3] ? drain_shift_q[3][0] : drain_hold_shift_q[0];
    assign drain_word_high = drain_tag_q[3] ? drain_shift_q[3][1] : drain_hold_shift_q[1];
    assign drain_word_last = drain_second_q & drain_last_q;

    // Extra output stages where the package asks for a longer drain latency
    if (DRAIN_READ_LATENCY > 4) begin : g_delay

      localparam int STAGES = DRAIN_READ_LATENCY - 4;

      logic        delay_valid_q [STAGES];
      logic [63:0] delay_data_q [STAGES];
      logic [4:0]  delay_low_q [STAGES];
      logic [4:0]  delay_high_q [STAGES];
      logic        delay_last_q [STAGES];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int stage = 0; stage < STAGES; stage++) begin
            delay_valid_q[stage] <= 1'b0;
          end
        end else begin
          delay_valid_q[0] <= drain_word_valid;
          for (int stage = 1; stage < STAGES; stage++) begin
            delay_valid_q[stage] <= delay_valid_q[stage - 1];
          end
        end
      end

      always_ff @(posedge clk) begin
        delay_data_q[0] <= drain_word_data;
        delay_low_q[0] <= drain_word_low;
        delay_high_q[0] <= drain_word_high;
        delay_last_q[0] <= drain_word_last;
        for (int stage = 1; stage < STAGES; stage++) begin
          delay_data_q[stage] <= delay_data_q[stage - 1];
          delay_low_q[stage] <= delay_low_q[stage - 1];
          delay_high_q[stage] <= delay_high_q[stage - 1];
          delay_last_q[stage] <= delay_last_q[stage - 1];
        end
      end

      assign word_valid = delay_valid_q[STAGES - 1];
      assign word_data = delay_data_q[STAGES - 1];
      assign word_shift_low = delay_low_q[STAGES - 1];
      assign word_shift_high = delay_high_q[STAGES - 1];
      assign word_last = delay_last_q[STAGES - 1];

    end else begin : g_direct

      assign word_valid = drain_word_valid;
      assign word_data = drain_word_data;
      assign word_shift_low = drain_word_low;
      assign word_shift_high = drain_word_high;
      assign word_last = drain_word_last;

    end

  end else begin : g_no_drain

    assign word_valid = 1'b0;
    assign word_data = 64'd0;
    assign word_shift_low = 5'd0;
    assign word_shift_high = 5'd0;
    assign word_last = 1'b0;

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

  // Bank and address of row r, word w for each request, worked out from the
  // mapping itself rather than from the selection above
  function automatic logic [1:0] bank_of(input logic [5:0] row, input logic [4:0] word);
    return 2'(row[1:0] + {word[0], 1'b0} + word[2:1]);
  endfunction

  function automatic logic [7:0] address_of(input logic [5:0] row, input logic [4:0] word, input logic wide);
    return wide ? 8'({row, 3'b000} + 8'(word[4:2])) : 8'({row, 2'b00} + 8'(word[4:2]));
  endfunction

  logic [5:0] request_row [4];
  logic [4:0] request_word [4];
  logic [1:0] request_bank [4];
  logic [3:0] request_valid;
  logic [7:0] request_address [4];
  logic       request_wide;

  always_comb begin
    request_wide = command_wide_q & ~command_column_q;
    for (int request = 0; request < 4; request++) begin
      if (command_column_q) begin
        request_row[request] = command_row_q + 6'(request % 2);
        request_word[request] = 5'({command_word_q[2:0], 1'b0} + 5'(request / 2));
      end else begin
        request_row[request] = 6'({command_row_q[2:0], 2'b00} + 5'(request));
        request_word[request] = command_word_q;
      end
      request_bank[request] = bank_of(request_row[request], request_word[request]);
      request_address[request] = address_of(request_row[request], request_word[request], request_wide);
      request_valid[request] = command_valid_q;
    end
    if (DRAIN && !command_valid_q) begin
      for (int request = 0; request < 4; request++) begin
        request_row[request] = {1'b0, drain_row};
        request_word[request] = 5'({drain_pair, 1'b0} + 5'(request % 2));
        request_bank[request] = bank_of(request_row[request], request_word[request]);
        request_address[request] = address_of(request_row[request], request_word[request], 1'b0);
        request_valid[request] = drain_read & (request < 2);
      end
    end
  end

  // Every lane read of a pass covers all four banks. Counting the lane's
  // input register, a word reaches the lane 4 cycles after the bank pins for
  // its first sample and 5 for its second.
  logic lane_read_pins;

  assign lane_read_pins = &(bank_enable_q & ~bank_write_q);

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (BANK_READ_TO_LANE + 1 <= 4)
        else $error("bank to lane latency above its bound");
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(bank_enable_q[bank] && !bank_write_q[bank] && cycle_odd))
          else $error("transpose bank %0d read in an odd cycle", bank);
        assert (!(bank_enable_q[bank] && bank_write_q[bank] && !cycle_odd))
          else $error("transpose bank %0d written in an even cycle", bank);
      end
      assert (!((checks_history > BANK_READ_TO_LANE) && $past(lane_read_pins, BANK_READ_TO_LANE) && !(stream_valid && second_q)))
        else $error("first sample of a word not at the lane pins %0d cycles after the bank read", BANK_READ_TO_LANE);
      assert (!((checks_history > BANK_READ_TO_LANE + 1) && $past(lane_read_pins, BANK_READ_TO_LANE + 1) && !stream_valid))
        else $error("second sample of a word not at the lane pins %0d cycles after the bank read", BANK_READ_TO_LANE + 1);
      assert (!((checks_history > BANK_READ_TO_LANE + 1) && stream_valid && !$past(lane_read_pins, BANK_READ_TO_LANE) && !$past(lane_read_pins, BANK_READ_TO_LANE + 1)))
        else $error("lane sample without a bank read within the bound");
      assert (!(DRAIN && command_valid_q && drain_read))
        else $error("drain read and scheduled access meet at the bank pins");
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          assert (!(request_valid[first] && request_valid[second] && (request_bank[first] == request_bank[second])))
            else $error("two accesses to bank %0d in one cycle", request_bank[first]);
        end
        assert (!(request_valid[first] && (address_next_all[request_bank[first]] != request_address[first])))
          else $error("transpose bank %0d addressed off the mapping", request_bank[first]);
      end
    end
  end

endmodule
