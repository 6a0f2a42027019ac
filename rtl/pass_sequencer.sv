// ============================================================================
// pass_sequencer.sv  Pass schedule, addresses, exponents and coefficients
// ============================================================================

module pass_sequencer
  import onehunga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        cycle_odd,

  // Control registers
  input  logic        reg_enable,
  input  logic [15:0] reg_bin_base,
  input  logic [15:0] reg_bin_step,
  input  logic [31:0] reg_pre_c1 [2],
  input  logic [31:0] reg_pre_c2 [2],
  input  logic [31:0] reg_fresnel_k [2],
  input  logic [31:0] reg_post_c1 [2],
  input  logic [31:0] reg_post_c2 [2],
  input  logic        reg_coef_dirty,
  input  logic        sine_req,
  input  logic [7:0]  sine_addr,
  input  logic [31:0] sine_data,
  output logic        sine_ack,

  // Status
  output logic        status_busy,
  output logic [4:0]  status_bin,

  // Element buffers
  input  logic [1:0]  buf_full,
  input  logic [4:0]  buf_bin [2],
  input  logic [15:0] buf_range [2],
  output logic [1:0]  buf_release,
  output logic        elem_rd_valid,
  output logic [7:0]  elem_rd_addr,

  // Kernel store
  output logic        kern_rd_valid,
  output logic [2:0]  kern_rd_bank,
  output logic [7:0]  kern_rd_addr,

  // Transpose planes, index 0 plane A and 1 plane B
  output logic        plane_valid [2],
  output logic        plane_write [2],
  output logic        plane_column [2],
  output logic        plane_wide [2],
  output logic [5:0]  plane_row [2],
  output logic [4:0]  plane_word [2],

  // Drain of plane B
  input  logic        drain_ready,
  output logic        drain_read,
  output logic [4:0]  drain_row,
  output logic [2:0]  drain_pair,
  output logic [4:0]  drain_shift [4],
  output logic        drain_end,
  output logic [5:0]  drain_exp,
  output logic [4:0]  drain_bin,

  // Lanes
  output logic        lane_pass_start,
  output logic [1:0]  lane_pass_mode,
  output logic        lane_in_valid,
  output logic [4:0]  lane_in_shift,
  output logic        lane_cfg_valid,
  output logic [8:0]  lane_cfg_addr,
  output logic [31:0] lane_cfg_data,
  input  logic [2:0]  lane_exp [4],
  input  logic        lane_out_valid,
  input  logic        lane_out_first
);

  // Registers from the schedule logic to the lane pins or bank pins
  localparam int READ_DEPTH = 1 + SLICE_COMMAND_DEPTH + BANK_READ_TO_LANE;
  localparam int ELEMENT_DEPTH = 1 + ELEM_READ_LATENCY + ELEMENT_FEED_DEPTH;
  localparam int KERNEL_DEPTH = 1 + KERNEL_READ_LATENCY + KERNEL_FEED_DEPTH;
  localparam int WRITE_LEAD = 1 + SLICE_COMMAND_DEPTH - LANE_TO_BANK_WRITE;

  // Pass spacing, counted between first input samples
  localparam int PASS_SPAN = 8 * FRAME;
  localparam int GAP_AFTER_FORWARD = PASS_SPAN;
  localparam int GAP_AFTER_INVERSE = PASS_SPAN + 2;
  localparam int EXPONENT_READY = LANE_LATENCY + 7 * FRAME + 4;
  localparam int GAP_ROWS_TO_COLUMNS = EXPONENT_READY + LANE_CONTROL_DEPTH;
  localparam int TABLE_CLEAR = 7 * FRAME + POINTS - 1 + LANE_TABLE_POST_OFFSET - LANE_TABLE_PRE_OFFSET;

  localparam int TIMER_WIDTH = 12;
  localparam logic [TIMER_WIDTH-1:0] TIMER_IDLE = '1;

  typedef logic signed [TIMER_WIDTH+1:0] time_t;

  // Offsets from a context timer to the pin time of each kind of event,
  // counted from the first input sample of the pass
  localparam time_t CONTROL_OFFSET  = time_t'(LANE_CONTROL_DEPTH - SCHEDULE_LEAD);
  localparam time_t READ_OFFSET     = time_t'(READ_DEPTH - SCHEDULE_LEAD);
  localparam time_t ELEMENT_OFFSET  = time_t'(ELEMENT_DEPTH - SCHEDULE_LEAD);
  localparam time_t KERNEL_OFFSET   = time_t'(KERNEL_DEPTH - LANE_KERNEL_OFFSET - SCHEDULE_LEAD);
  localparam time_t WRITE_OFFSET    = time_t'(WRITE_LEAD - LANE_LATENCY - SCHEDULE_LEAD);
  localparam time_t EXPONENT_OFFSET = time_t'(-LANE_LATENCY - 2 - SCHEDULE_LEAD);
  localparam time_t OUTPUT_OFFSET   = time_t'(-LANE_LATENCY - SCHEDULE_LEAD);
  localparam time_t PRE_OFFSET      = time_t'(LANE_CONTROL_DEPTH - LANE_TABLE_PRE_OFFSET - SCHEDULE_LEAD);
  localparam time_t POST_OFFSET     = time_t'(LANE_CONTROL_DEPTH - LANE_TABLE_POST_OFFSET - SCHEDULE_LEAD);

  function automatic time_t pin_time(input logic [TIMER_WIDTH-1:0] timer, input time_t offset);
    return time_t'({2'b00, timer}) + offset;
  endfunction

  function automatic logic in_pass(input time_t value);
    return (value >= 0) && (value < time_t'(PASS_SPAN));
  endfunction

  // ==========================================================================
  // Slot parity
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= ~cycle_odd;
    end
  end

  // ==========================================================================
  // Pass contexts
  // ==========================================================================

  // Context 0 runs the forward passes (P1, P3) and context 1 the inverse
  // passes (P2, P4). Each timer counts the cycles since the launch of its
  // latest pass, so the outputs and table reads of a pass continue while the
  // other context feeds the next one. The timer of the last pass is also the
  // distance between first input samples if the next pass launches now.
  logic [TIMER_WIDTH-1:0] timer_q [2];
  logic                   columns_q [2];
  logic [4:0]             context_bin_q [2];
  logic                   read_buffer_q;

  logic                   started_q;
  logic [1:0]             last_mode_q;
  logic [1:0]             next_mode;
  logic [TIMER_WIDTH-1:0] since_last;
  logic                   launch_slot;
  logic                   launch;
  logic                   launch_first;
  logic                   launch_allowed;
  logic                   buffer_q;
  logic [4:0]             bin_q;
  logic                   drain_owed_q;
  logic                   coefficients_ready;

  assign next_mode = started_q ? (last_mode_q + 2'd1) : MODE_FORWARD_ROWS;
  assign since_last = timer_q[last_mode_q[0]];

  // The first input sample falls SCHEDULE_LEAD cycles after the launch and
  // must be in an odd cycle.
  assign launch_slot = (cycle_odd != 1'(SCHEDULE_LEAD % 2));

  // A forward pass after an inverse pass shares the sine table with the
  // post-weight reads still in the lanes. Its first pre-weight read must
  // come after the last of them.
  logic table_clear;

  assign table_clear = (since_last >= TIMER_WIDTH'(GAP_AFTER_INVERSE))
                     & (since_last > TIMER_WIDTH'(TABLE_CLEAR));

  always_comb begin
    case (next_mode)
      MODE_FORWARD_ROWS: begin
        launch_allowed = reg_enable & buf_full[buffer_q] & coefficients_ready & ~reg_coef_dirty;
        if (started_q) begin
          launch_allowed = launch_allowed & table_clear;
        end
      end
      MODE_INVERSE_ROWS: begin
        launch_allowed = (since_last >= TIMER_WIDTH'(GAP_AFTER_FORWARD)) & ~drain_owed_q;
      end
      MODE_FORWARD_COLUMNS: begin
        launch_allowed = table_clear & (since_last >= TIMER_WIDTH'(GAP_ROWS_TO_COLUMNS));
      end
      default: begin
        launch_allowed = (since_last >= TIMER_WIDTH'(GAP_AFTER_FORWARD));
      end
    endcase
  end

  assign launch = launch_slot & launch_allowed;
  assign launch_first = launch & (next_mode == MODE_FORWARD_ROWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      last_mode_q <= MODE_INVERSE_COLUMNS;
      buffer_q <= 1'b0;
      read_buffer_q <= 1'b0;
      bin_q <= 5'd0;
      status_bin <= 5'd0;
      for (int index = 0; index < 2; index++) begin
        timer_q[index] <= TIMER_IDLE;
        columns_q[index] <= 1'b0;
        context_bin_q[index] <= 5'd0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (timer_q[index] != TIMER_IDLE) begin
          timer_q[index] <= timer_q[index] + 1'b1;
        end
      end
      if (launch) begin
        started_q <= 1'b1;
        last_mode_q <= next_mode;
        timer_q[next_mode[0]] <= TIMER_WIDTH'(1);
        columns_q[next_mode[0]] <= next_mode[1];
        context_bin_q[next_mode[0]] <= (next_mode == MODE_FORWARD_ROWS) ? buf_bin[buffer_q] : bin_q;
        if (next_mode == MODE_FORWARD_ROWS) begin
          bin_q <= buf_bin[buffer_q];
          status_bin <= buf_bin[buffer_q];
          read_buffer_q <= buffer_q;
          buffer_q <= ~buffer_q;
        end
      end
    end
  end

  // ==========================================================================
  // Schedule times
  // ==========================================================================

  // Lane control and cfg bus at the lane pins
  time_t control_time [2];
  // Element and transpose reads, by the lane pin time of their first sample
  time_t element_time;
  time_t read_time [2];
  // Kernel sample at the lane pins, from the frame's kernel start
  time_t kernel_time;
  // Lane output of the first sample of the pair whose write is issued now
  time_t write_time [2];
  // Lane output frame whose exponents are taken now
  time_t exponent_time [2];
  // Lane output expected now
  time_t output_time [2];
  // Table reads at the lane pins when a cfg word issued now arrives
  time_t table_time [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      control_time[index] = pin_time(timer_q[index], CONTROL_OFFSET);
      read_time[index] = pin_time(timer_q[index], READ_OFFSET);
      write_time[index] = pin_time(timer_q[index], WRITE_OFFSET);
      exponent_time[index] = pin_time(timer_q[index], EXPONENT_OFFSET);
      output_time[index] = pin_time(timer_q[index], OUTPUT_OFFSET);
    end
    element_time = pin_time(timer_q[0], ELEMENT_OFFSET);
    kernel_time = pin_time(timer_q[0], KERNEL_OFFSET);
    table_time[0] = pin_time(timer_q[0], PRE_OFFSET);
    table_time[1] = pin_time(timer_q[1], POST_OFFSET);
  end

  // ==========================================================================
  // Exponent tables
  // ==========================================================================

  // eA holds the plane A exponents (rows after P1, columns after P3) and eB
  // those of plane B, in groups of four entries written together.
  logic [EXP_WIDTH-1:0] exponent_a [8][4];
  logic [EXP_WIDTH-1:0] exponent_b [8][4];
  logic [EXP_WIDTH-1:0] plane_b_max_q;
  logic [2:0]           frame_exp_q [4];
  logic                 update_a_q;
  logic                 update_b_q;
  logic [2:0]           update_frame_a_q;
  logic [2:0]           update_frame_b_q;
  logic [EXP_WIDTH-1:0] row_base_q [4];
  logic [EXP_WIDTH-1:0] new_a [4];
  logic [EXP_WIDTH-1:0] new_b [4];
  logic                 max_update_q;
  logic                 max_restart_q;
  logic [EXP_WIDTH-1:0] pair_max_q [2];
  logic [EXP_WIDTH-1:0] frame_max;
  logic                 drain_trigger;

  always_ff @(posedge clk) begin
    frame_exp_q <= lane_exp;
  end

  // The frame and its plane A exponents are picked one cycle ahead, so the
  // update cycle holds only the additions and the maximum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_a_q <= 1'b0;
      update_b_q <= 1'b0;
      update_frame_a_q <= 3'd0;
      update_frame_b_q <= 3'd0;
    end else begin
      update_a_q <= in_pass(exponent_time[0] + time_t'(1)) & (exponent_time[0][5:0] == 6'd63);
      update_b_q <= in_pass(exponent_time[1] + time_t'(1)) & (exponent_time[1][5:0] == 6'd63);
      update_frame_a_q <= 3'(exponent_time[0][8:6] + 3'd1);
      update_frame_b_q <= 3'(exponent_time[1][8:6] + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    row_base_q <= exponent_a[3'(exponent_time[1][8:6] + 3'd1)];
  end

  // P4 has stored its last frame exponents and their maximum by this cycle.
  // The trigger is decoded a cycle ahead, because it selects the drain
  // shifts of the first pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_trigger <= 1'b0;
    end else begin
      drain_trigger <= columns_q[1] & (exponent_time[1] == time_t'(7 * FRAME + 1));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      // P1 takes the frame shift, P3 adds it to the largest row exponent
      new_a[lane] = (columns_q[0] ? plane_b_max_q : '0) + EXP_WIDTH'(frame_exp_q[lane]);
      // P2 and P4 add the frame shift to the plane A exponent
      new_b[lane] = row_base_q[lane] + EXP_WIDTH'(frame_exp_q[lane]);
    end
    frame_max = (pair_max_q[0] > pair_max_q[1]) ? pair_max_q[0] : pair_max_q[1];
  end

  // The maximum over plane B follows one cycle after each update and
  // restarts with the first frame of P2 and of P4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_update_q <= 1'b0;
      max_restart_q <= 1'b0;
    end else begin
      max_update_q <= update_b_q;
      max_restart_q <= (update_frame_b_q == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    pair_max_q[0] <= (new_b[0] > new_b[1]) ? new_b[0] : new_b[1];
    pair_max_q[1] <= (new_b[2] > new_b[3]) ? new_b[2] : new_b[3];
  end

  for (genvar group = 0; group < 8; group++) begin : g_exponent_group

    logic                 group_a_clk;
    logic                 group_b_clk;
    logic [EXP_WIDTH-1:0] group_a_q [4];
    logic [EXP_WIDTH-1:0] group_b_q [4];

    clock_gate u_group_a_gate (
      .clk         (clk),
      .enable      (update_a_q & (update_frame_a_q == 3'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_a_clk)
    );

    clock_gate u_group_b_gate (
      .clk         (clk),
      .enable      (update_b_q & (update_frame_b_q == 3'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_b_clk)
    );

    always_ff @(posedge group_a_clk) begin
      group_a_q <= new_a;
    end

    always_ff @(posedge group_b_clk) begin
      group_b_q <= new_b;
    end

    assign exponent_a[group] = group_a_q;
    assign exponent_b[group] = group_b_q;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_b_max_q <= '0;
    end else if (max_update_q && (max_restart_q || (frame_max > plane_b_max_q))) begin
      plane_b_max_q <= frame_max;
    end
  end

  // ==========================================================================
  // Lane control
  // ==========================================================================

  logic                 forward_input;
  logic                 inverse_input;
  logic                 pass_start_next;
  time_t                control_ahead;
  logic [4:0]           column_row;
  logic                 column_shift_q;
  logic [EXP_WIDTH-1:0] row_exponent_q;
  logic [EXP_WIDTH-1:0] shift_wide;

  assign forward_input = in_pass(control_time[0]) & ~control_time[0][5];
  assign inverse_input = in_pass(control_time[1]);
  assign pass_start_next = (control_time[0] == -1) | (control_time[1] == -1);

  // P3 aligns each sample to the largest row exponent of plane B. The row
  // exponent and the P3 input cycle are looked up one cycle ahead, which
  // plane B allows because its exponents are stored one cycle before their
  // maximum.
  assign control_ahead = control_time[0] + time_t'(1);
  assign column_row = control_ahead[4:0];
  assign shift_wide = plane_b_max_q - row_exponent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_shift_q <= 1'b0;
    end else begin
      column_shift_q <= columns_q[0] & in_pass(control_ahead) & ~control_ahead[5];
    end
  end

  always_ff @(posedge clk) begin
    row_exponent_q <= exponent_b[column_row[4:2]][column_row[1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pass_start <= 1'b0;
      lane_pass_mode <= MODE_FORWARD_ROWS;
      lane_in_valid <= 1'b0;
      lane_in_shift <= 5'd0;
    end else begin
      lane_pass_start <= pass_start_next;
      if (launch) begin
        lane_pass_mode <= next_mode;
      end
      lane_in_valid <= forward_input | inverse_input;
      if (column_shift_q) begin
        lane_in_shift <= (shift_wide > 6'd31) ? 5'd31 : shift_wide[4:0];
      end else begin
        lane_in_shift <= 5'd0;
      end
    end
  end

  // ==========================================================================
  // Element store reads (P1)
  // ==========================================================================

  logic element_issue;
  logic element_release;

  // Lane i reads bank i, row 4r + i at address 128b + 16r + w
  assign element_issue = ~columns_q[0] & in_pass(element_time) & ~element_time[5] & ~element_time[0];
  assign element_release = ~columns_q[0] & (element_time == time_t'(7 * FRAME + POINTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_rd_valid <= 1'b0;
      elem_rd_addr <= 8'd0;
      buf_release <= 2'b00;
    end else begin
      elem_rd_valid <= element_issue;
      if (element_issue) begin
        elem_rd_addr <= {read_buffer_q, element_time[8:6], element_time[4:1]};
      end
      buf_release <= {element_release & read_buffer_q, element_release & ~read_buffer_q};
    end
  end

  // ==========================================================================
  // Kernel reads (P1 and P3)
  // ==========================================================================

  logic kernel_issue;

  // Bin b, axis a, word w lies in K(b div 4) at 64(b mod 4) + 32a + w
  assign kernel_issue = in_pass(kernel_time) & ~kernel_time[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kern_rd_valid <= 1'b0;
      kern_rd_bank <= 3'd0;
      kern_rd_addr <= 8'd0;
    end else begin
      kern_rd_valid <= kernel_issue;
      if (kernel_issue) begin
        kern_rd_bank <= context_bin_q[0][4:2];
        kern_rd_addr <= {context_bin_q[0][1:0], columns_q[0], kernel_time[5:1]};
      end
    end
  end

  // ==========================================================================
  // Transpose plane commands
  // ==========================================================================

  // Plane A is read by the inverse passes and written by the forward passes,
  // plane B the other way round. Reads are issued for even bank slots and
  // writes for odd ones, so the two never meet on one plane in a cycle.
  logic       read_issue [2];
  logic       write_issue [2];
  logic       command_valid [2];
  logic       command_write [2];
  logic       command_column [2];
  logic       command_wide [2];
  logic [5:0] command_row [2];
  logic [4:0] command_word [2];

  always_comb begin
    // Plane A reads: P2 by rows (word per two cycles), P4 by columns
    read_issue[0] = in_pass(read_time[1]) & ~read_time[1][0];
    // Plane B reads: P3 by columns, 32 samples per frame
    read_issue[1] = columns_q[0] & in_pass(read_time[0]) & ~read_time[0][5] & ~read_time[0][0];
    // Plane A writes: P1 by rows, P3 by columns, 64 outputs per frame
    write_issue[0] = in_pass(write_time[0]) & ~write_time[0][0];
    // Plane B writes: P2 by rows, P4 by columns, 32 outputs per frame
    write_issue[1] = in_pass(write_time[1]) & ~write_time[1][5] & ~write_time[1][0];

    for (int plane = 0; plane < 2; plane++) begin
      command_valid[plane] = read_issue[plane] | write_issue[plane];
      command_write[plane] = write_issue[plane];
    end

    // Plane A
    if (write_issue[0]) begin
      command_column[0] = columns_q[0];
      command_wide[0] = ~columns_q[0];
      command_row[0] = columns_q[0] ? write_time[0][5:0] : {3'd0, write_time[0][8:6]};
      command_word[0] = columns_q[0] ? {2'd0, write_time[0][8:6]} : write_time[0][5:1];
    end else begin
      command_column[0] = columns_q[1];
      command_wide[0] = ~columns_q[1];
      command_row[0] = columns_q[1] ? read_time[1][5:0] : {3'd0, read_time[1][8:6]};
      command_word[0] = columns_q[1] ? {2'd0, read_time[1][8:6]} : read_time[1][5:1];
    end

    // Plane B
    if (write_issue[1]) begin
      command_column[1] = columns_q[1];
      command_wide[1] = 1'b0;
      command_row[1] = columns_q[1] ? write_time[1][5:0] : {3'd0, write_time[1][8:6]};
      command_word[1] = columns_q[1] ? {2'd0, write_time[1][8:6]} : write_time[1][5:1];
    end else begin
      command_column[1] = 1'b1;
      command_wide[1] = 1'b0;
      command_row[1] = read_time[0][5:0];
      command_word[1] = {2'd0, read_time[0][8:6]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int plane = 0; plane < 2; plane++) begin
        plane_valid[plane] <= 1'b0;
        plane_write[plane] <= 1'b0;
        plane_column[plane] <= 1'b0;
        plane_wide[plane] <= 1'b0;
        plane_row[plane] <= 6'd0;
        plane_word[plane] <= 5'd0;
      end
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        plane_valid[plane] <= command_valid[plane];
        if (command_valid[plane]) begin
          plane_write[plane] <= command_write[plane];
          plane_column[plane] <= command_column[plane];
          plane_wide[plane] <= command_wide[plane];
          plane_row[plane] <= command_row[plane];
          plane_word[plane] <= command_word[plane];
        end
      end
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // A pair read takes the grants of an even and the following odd cycle and
  // reaches the bank pins in the next even cycle. Each word then appears
  // DRAIN_READ_LATENCY cycles after its grant.
  logic                 drain_active_q;
  logic                 drain_grant_q;
  logic [4:0]           drain_row_q;
  logic [2:0]           drain_pair_q;
  logic [2:0]           drain_pair_next;
  logic [EXP_WIDTH-1:0] drain_exp_next;
  logic [EXP_WIDTH-1:0] drain_difference [4];
  logic [4:0]           drain_shift_q [4];

  assign drain_read = drain_active_q & cycle_odd & drain_grant_q & drain_ready;
  assign drain_row = drain_row_q;
  assign drain_pair = drain_pair_q;
  assign drain_end = (drain_row_q == 5'd31) & (drain_pair_q == 3'd7);
  assign drain_shift = drain_shift_q;

  // The shifts of a pair are registered when the pair is taken, so the
  // slices receive them straight from a register.
  assign drain_pair_next = drain_trigger ? 3'd0 : 3'(drain_pair_q + 3'd1);
  assign drain_exp_next = drain_trigger ? plane_b_max_q : drain_exp;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      drain_difference[column] = drain_exp_next - exponent_b[drain_pair_next][column];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_trigger || drain_read) begin
      for (int column = 0; column < 4; column++) begin
        drain_shift_q[column] <= (drain_difference[column] > 6'd31) ? 5'd31 : drain_difference[column][4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_grant_q <= 1'b0;
      drain_row_q <= 5'd0;
      drain_pair_q <= 3'd0;
      drain_exp <= '0;
      drain_bin <= 5'd0;
      drain_owed_q <= 1'b0;
    end else begin
      drain_grant_q <= drain_ready;
      if (launch && (next_mode == MODE_INVERSE_COLUMNS)) begin
        drain_owed_q <= 1'b1;
      end
      if (drain_trigger) begin
        drain_active_q <= 1'b1;
        drain_row_q <= 5'd0;
        drain_pair_q <= 3'd0;
        drain_exp <= plane_b_max_q;
        drain_bin <= context_bin_q[1];
      end else if (drain_read) begin
        drain_pair_q <= drain_pair_q + 3'd1;
        if (drain_pair_q == 3'd7) begin
          drain_row_q <= drain_row_q + 5'd1;
        end
        if (drain_end) begin
          drain_active_q <= 1'b0;
          drain_owed_q <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  typedef enum logic [1:0] {
    SET_EMPTY,
    SET_COMPUTING,
    SET_READY,
    SET_TAKEN
  } set_state_t;

  // Burst kinds, one three-word write of a shadow set each
  localparam int BURST_PRE_ROWS = 0;
  localparam int BURST_POST_ROWS = 1;
  localparam int BURST_PRE_COLUMNS = 2;
  localparam int BURST_POST_COLUMNS = 3;

  set_state_t set_state_q;
  logic       first_set_written_q;
  logic       unit_start;
  logic       unit_busy;
  logic       unit_done;
  logic [31:0] set_pre_c1 [2];
  logic [31:0] set_pre_c2 [2];
  logic [31:0] set_post_c1 [2];
  logic [31:0] set_post_c2 [2];

  logic [3:0] burst_pending_q;
  logic       burst_active_q;
  logic [1:0] burst_kind_q;
  logic [1:0] burst_word_q;
  logic       burst_start;
  logic [1:0] burst_next_kind;
  logic       burst_finish;

  assign coefficients_ready = (set_state_q == SET_READY) & first_set_written_q;
  assign unit_start = (set_state_q == SET_EMPTY) & buf_full[buffer_q] & ~reg_coef_dirty;
  assign burst_finish = burst_active_q & (burst_word_q == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state_q <= SET_EMPTY;
      first_set_written_q <= 1'b0;
    end else begin
      case (set_state_q)
        SET_EMPTY: begin
          if (unit_start) begin
            set_state_q <= SET_COMPUTING;
          end
        end
        SET_COMPUTING: begin
          if (reg_coef_dirty) begin
            set_state_q <= SET_EMPTY;
          end else if (unit_done) begin
            set_state_q <= SET_READY;
            first_set_written_q <= 1'b0;
          end
        end
        SET_READY: begin
          if (launch_first) begin
            set_state_q <= SET_TAKEN;
            first_set_written_q <= 1'b0;
          end else if (reg_coef_dirty) begin
            set_state_q <= SET_EMPTY;
            first_set_written_q <= 1'b0;
          end else if (burst_finish && (burst_kind_q == 2'(BURST_PRE_ROWS))) begin
            first_set_written_q <= 1'b1;
          end
        end
        default: begin
          if (burst_finish && (burst_kind_q == 2'(BURST_POST_COLUMNS))) begin
            set_state_q <= SET_EMPTY;
          end
        end
      endcase
    end
  end

  coefficient_unit u_coefficients (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (unit_start),
    .abort          (reg_coef_dirty),
    .busy           (unit_busy),
    .done           (unit_done),
    .bin_base       (reg_bin_base),
    .bin_step       (reg_bin_step),
    .bin            (buf_bin[buffer_q]),
    .range          (buf_range[buffer_q]),
    .pre_c1         (reg_pre_c1),
    .pre_c2         (reg_pre_c2),
    .fresnel_k      (reg_fresnel_k),
    .post_c1        (reg_post_c1),
    .post_c2        (reg_post_c2),
    .result_pre_c1  (set_pre_c1),
    .result_pre_c2  (set_pre_c2),
    .result_post_c1 (set_post_c1),
    .result_post_c2 (set_post_c2)
  );

  // Shadow writes: the rows' pre set once a set is ready, and each later set
  // just after the launch of the pass before it, whose lanes have by then
  // taken the other direction.
  always_comb begin
    burst_next_kind = 2'd0;
    for (int kind = 3; kind >= 0; kind--) begin
      if (burst_pending_q[kind]) begin
        burst_next_kind = 2'(kind);
      end
    end
  end

  assign burst_start = ~burst_active_q & (burst_pending_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_pending_q <= 4'd0;
      burst_active_q <= 1'b0;
      burst_kind_q <= 2'd0;
      burst_word_q <= 2'd0;
    end else begin
      if (burst_start) begin
        burst_active_q <= 1'b1;
        burst_kind_q <= burst_next_kind;
        burst_word_q <= 2'd0;
        burst_pending_q[burst_next_kind] <= 1'b0;
      end else if (burst_active_q) begin
        burst_word_q <= burst_word_q + 2'd1;
        if (burst_finish) begin
          burst_active_q <= 1'b0;
        end
      end
      if ((set_state_q == SET_COMPUTING) && unit_done && !reg_coef_dirty) begin
        burst_pending_q[BURST_PRE_ROWS] <= 1'b1;
      end
      if ((set_state_q == SET_READY) && reg_coef_dirty && !launch_first) begin
        burst_pending_q[BURST_PRE_ROWS] <= 1'b0;
      end
      if (launch) begin
        case (next_mode)
          MODE_FORWARD_ROWS:    burst_pending_q[BURST_POST_ROWS] <= 1'b1;
          MODE_INVERSE_ROWS:    burst_pending_q[BURST_PRE_COLUMNS] <= 1'b1;
          MODE_FORWARD_COLUMNS: burst_pending_q[BURST_POST_COLUMNS] <= 1'b1;
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Sine table writes
  // ==========================================================================

  // A request is taken only after sine_req has been seen low since the last
  // write or core reset, so a request left over from before a core reset is
  // never carried out after it.
  logic sine_armed_q;
  logic pre_busy;
  logic post_busy;
  logic table_busy;
  logic sine_send;

  assign pre_busy = in_pass(table_time[0]) & ~table_time[0][5];
  assign post_busy = in_pass(table_time[1]) & ~table_time[1][5];
  assign table_busy = pre_busy | post_busy;
  assign sine_send = sine_req & sine_armed_q & ~sine_ack & ~burst_active_q & ~table_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_armed_q <= 1'b0;
      sine_ack <= 1'b0;
    end else begin
      if (!sine_req) begin
        sine_armed_q <= 1'b1;
        sine_ack <= 1'b0;
      end else if (sine_send) begin
        sine_armed_q <= 1'b0;
        sine_ack <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  logic        burst_axis;
  logic        burst_inverse;
  logic [31:0] burst_data;
  logic        cfg_load;
  logic        cfg_clk;

  assign burst_axis = burst_kind_q[1];
  assign burst_inverse = burst_kind_q[0];

  always_comb begin
    case (burst_word_q)
      2'd1:    burst_data = burst_inverse ? set_post_c1[burst_axis] : set_pre_c1[burst_axis];
      2'd2:    burst_data = burst_inverse ? set_post_c2[burst_axis] : set_pre_c2[burst_axis];
      default: burst_data = 32'd0;
    endcase
  end

  assign cfg_load = burst_active_q | sine_send;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cfg_valid <= 1'b0;
    end else begin
      lane_cfg_valid <= cfg_load;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (burst_active_q) begin
      lane_cfg_addr <= (burst_inverse ? CFG_POST_C0 : CFG_PRE_C0) + 9'(burst_word_q);
      lane_cfg_data <= burst_data;
    end else begin
      lane_cfg_addr <= {1'b0, sine_addr};
      lane_cfg_data <= sine_data;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic bin_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_open_q <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      if (launch_first) begin
        bin_open_q <= 1'b1;
      end else if (drain_trigger) begin
        bin_open_q <= 1'b0;
      end
      // BUSY rises with the launch, in the same edge that loads P1_BIN.
      status_busy <= launch_first | bin_open_q | drain_active_q | drain_owed_q;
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

  logic expected_out_valid;
  logic expected_out_first;

  always_comb begin
    expected_out_valid = 1'b0;
    expected_out_first = 1'b0;
    if (in_pass(output_time[0])) begin
      expected_out_valid = 1'b1;
      expected_out_first = (output_time[0][5:0] == 6'd0);
    end
    if (in_pass(output_time[1]) && !output_time[1][5]) begin
      expected_out_valid = 1'b1;
      expected_out_first = (output_time[1][5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (SCHEDULE_LEAD >= READ_DEPTH && SCHEDULE_LEAD >= ELEMENT_DEPTH && SCHEDULE_LEAD > LANE_CONTROL_DEPTH)
        else $error("schedule lead shorter than a read path");
      assert (LANE_LATENCY % 2 == 0)
        else $error("odd lane latency breaks the bank slot rule");
      assert (!((forward_input || control_time[0] == -1) && (inverse_input || control_time[1] == -1)))
        else $error("both pass contexts drive the lane inputs");
      assert (!(update_a_q && update_b_q))
        else $error("exponent updates of both contexts in one cycle");
      for (int plane = 0; plane < 2; plane++) begin
        assert (!(read_issue[plane] && write_issue[plane]))
          else $error("plane %0d read and write issued in one cycle", plane);
      end
      assert (!(element_issue && cycle_odd))
        else $error("element read issued for an odd bank slot");
      assert (!(kernel_issue && cycle_odd))
        else $error("kernel read issued for an odd bank slot");
      assert (!(write_issue[1] && !columns_q[1] && drain_owed_q))
        else $error("P2 writes plane B before the drain has ended");
      assert (!(unit_busy && (set_state_q != SET_COMPUTING)))
        else $error("coefficient unit runs outside a computation");
      assert (lane_out_valid == expected_out_valid)
        else $error("lane outputs out of step with the schedule");
      assert (!lane_out_valid || (lane_out_first == expected_out_first))
        else $error("lane output frame out of step with the schedule");
      assert (!(sine_send && table_busy))
        else $error("sine table write in a table read cycle");
      assert (!(pre_busy && post_busy))
        else $error("pre-weight and post-weight table reads in one cycle");
    end
  end

endmodule
