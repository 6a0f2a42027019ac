// ============================================================================
// control_regs.sv  AXI4-Lite slave and control registers
// ============================================================================

module control_regs
  import onehunga_pkg::*;
(
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        reg_enable,
  output logic [15:0] reg_bin_base,
  output logic [15:0] reg_bin_step,
  output logic [31:0] reg_pre_c1 [2],
  output logic [31:0] reg_pre_c2 [2],
  output logic [31:0] reg_fresnel_k [2],
  output logic [31:0] reg_post_c1 [2],
  output logic [31:0] reg_post_c2 [2],
  output logic        reg_coef_dirty,

  output logic        sine_req,
  output logic [7:0]  sine_addr,
  output logic [31:0] sine_data,
  input  logic        sine_ack,

  output logic        kern_req,
  output logic        kern_we,
  output logic [10:0] kern_index,
  output logic        kern_half,
  output logic [31:0] kern_wdata,
  input  logic        kern_ack,
  input  logic [31:0] kern_rdata,

  input  logic        status_busy,
  input  logic [4:0]  status_bin,
  input  logic        beam_busy,
  input  logic [31:0] beam_count,
  input  logic [1:0]  loader_header_error_count,
  input  logic [1:0]  loader_orphan_error_count
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4F42_0001;

  // Word offsets in the register window
  localparam logic [9:0] OFFSET_ID = 10'h000;
  localparam logic [9:0] OFFSET_CTRL = 10'h001;
  localparam logic [9:0] OFFSET_STATUS = 10'h002;
  localparam logic [9:0] OFFSET_BIN_COUNT = 10'h003;
  localparam logic [9:0] OFFSET_BIN_BASE = 10'h004;
  localparam logic [9:0] OFFSET_BIN_STEP = 10'h005;
  localparam logic [9:0] OFFSET_DISCARD_COUNT = 10'h006;
  localparam logic [9:0] OFFSET_AXIS_0 = 10'h008;
  localparam logic [9:0] OFFSET_AXIS_1 = 10'h010;

  // Coefficients of one axis, in address order
  localparam int COEF_PRE_C1 = 0;
  localparam int COEF_PRE_C2 = 1;
  localparam int COEF_FRESNEL_K = 2;
  localparam int COEF_POST_C1 = 3;
  localparam int COEF_POST_C2 = 4;

  // ==========================================================================
  // Core reset as seen on ctl_clk
  // ==========================================================================

  // The view of the core reset is held two clk cycles past its end. It then
  // covers a ctl_clk edge after the loader has cleared its counts, and a
  // window access accepted in the last reset cycle, decided one ctl_clk
  // cycle later, still fails.
  logic core_reset_delay_q;
  logic core_reset_late_q;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_reset_delay_q <= core_reset_n;
    core_reset_late_q <= core_reset_delay_q;
  end

  assign core_in_reset = ~(core_reset_n & core_reset_delay_q & core_reset_late_q);

  // ==========================================================================
  // Core events
  // ==========================================================================

  // The last seen counts have no reset, so they follow the loader through a
  // control reset alone. Changes during a core reset are ignored, because
  // the loader clears its counts there. A count moves by at most 2 between
  // ctl_clk edges, so the difference modulo 4 is the number of new events.
  logic [1:0] header_seen_q;
  logic [1:0] orphan_seen_q;
  logic [1:0] header_events;
  logic [1:0] orphan_events;
  logic       header_event;
  logic       orphan_event;

  always_ff @(posedge ctl_clk) begin
    header_seen_q <= loader_header_error_count;
    orphan_seen_q <= loader_orphan_error_count;
  end

  assign header_events = (loader_header_error_count - header_seen_q) & {2{~core_in_reset}};
  assign orphan_events = (loader_orphan_error_count - orphan_seen_q) & {2{~core_in_reset}};
  assign header_event = |header_events;
  assign orphan_event = |orphan_events;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  function automatic logic register_listed(input logic [15:2] address);
    logic [9:0] offset;
    offset = address[11:2];
    register_listed = (address[15:12] == 4'h0) & (
      (offset <= OFFSET_DISCARD_COUNT) |
      ((offset >= OFFSET_AXIS_0) & (offset <= OFFSET_AXIS_0 + 10'd4)) |
      ((offset >= OFFSET_AXIS_1) & (offset <= OFFSET_AXIS_1 + 10'd4)));
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_CORE,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t write_state_q;
  logic         aw_full_q;
  logic         w_full_q;
  logic [15:2]  aw_addr_q;
  logic [31:0]  w_data_q;
  logic [3:0]   w_strb_q;
  logic         write_kernel_q;
  logic         aw_ready_q;
  logic         w_ready_q;
  logic         aw_accept;
  logic         w_accept;
  logic         write_decode;
  logic         write_to_registers;
  logic         write_to_sine;
  logic         write_to_kernel;
  logic [31:0]  write_mask;

  // The ready outputs come straight from registers on ctl_clk. The reset
  // clears them, and they rise at the first ctl_clk edge after it, since a
  // ready gated by the clk-domain reset would leave the master only one
  // clk period after a release that falls between ctl_clk edges.
  assign axi_awready = aw_ready_q;
  assign axi_wready = w_ready_q;
  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign write_decode = (write_state_q == WRITE_IDLE) & aw_full_q & w_full_q;

  assign write_to_registers = register_listed(aw_addr_q);
  assign write_to_sine = aw_addr_q[15:10] == 6'b0001_00;
  assign write_to_kernel = aw_addr_q[15:14] == 2'b10;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_mask[8 * index +: 8] = {8{w_strb_q[index]}};
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_accept) begin
      aw_addr_q <= axi_awaddr[15:2];
    end
    if (w_accept) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DECODE,
    READ_CORE,
    READ_RESPONSE
  } read_state_t;

  read_state_t read_state_q;
  logic [15:2] ar_addr_q;
  logic        ar_ready_q;
  logic        ar_accept;
  logic        read_from_registers;
  logic        read_from_sine;
  logic        read_from_kernel;

  assign axi_arready = ar_ready_q;
  assign ar_accept = axi_arvalid & axi_arready;
  assign read_from_registers = register_listed(ar_addr_q);
  assign read_from_sine = ar_addr_q[15:10] == 6'b0001_00;
  assign read_from_kernel = ar_addr_q[15:14] == 2'b10;

  always_ff @(posedge ctl_clk) begin
    if (ar_accept) begin
      ar_addr_q <= axi_araddr[15:2];
    end
  end

  // ==========================================================================
  // Core-side requests
  // ==========================================================================

  // The kernel port is shared by one read and one write. A new request
  // waits until the previous acknowledge has fallen. A core reset ends any
  // request at once with an error, and no request starts during it.
  logic kern_owner_write_q;
  logic kern_free;
  logic kern_grant_read;
  logic kern_grant_write;
  logic kern_finish;
  logic sine_start;
  logic sine_finish;

  assign kern_free = ~kern_req & ~kern_ack & ~core_in_reset;
  assign kern_grant_read = kern_free & (read_state_q == READ_CORE);
  assign kern_grant_write = kern_free & (write_state_q == WRITE_CORE) & write_kernel_q & ~kern_grant_read;
  assign kern_finish = kern_req & (kern_ack | core_in_reset);

  assign sine_start = (write_state_q == WRITE_CORE) & ~write_kernel_q & ~sine_req & ~sine_ack & ~core_in_reset;
  assign sine_finish = sine_req & (sine_ack | core_in_reset);

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      kern_req <= 1'b0;
      kern_owner_write_q <= 1'b0;
      kern_we <= 1'b0;
      kern_index <= 11'd0;
      kern_half <= 1'b0;
      kern_wdata <= 32'd0;
      sine_req <= 1'b0;
    end else begin
      if (kern_grant_read) begin
        kern_req <= 1'b1;
        kern_owner_write_q <= 1'b0;
        kern_we <= 1'b0;
        kern_index <= ar_addr_q[13:3];
        kern_half <= ar_addr_q[2];
      end else if (kern_grant_write) begin
        kern_req <= 1'b1;
        kern_owner_write_q <= 1'b1;
        kern_we <= 1'b1;
        kern_index <= aw_addr_q[13:3];
        kern_half <= aw_addr_q[2];
        kern_wdata <= w_data_q;
      end else if (kern_finish) begin
        kern_req <= 1'b0;
      end

      if (sine_start) begin
        sine_req <= 1'b1;
      end else if (sine_finish) begin
        sine_req <= 1'b0;
      end
    end
  end

  // Held from the write channel for the whole request
  assign sine_addr = aw_addr_q[9:2];
  assign sine_data = w_data_q;

  // ==========================================================================
  // Channel state
  // ==========================================================================

  logic core_write_fails;
  logic core_write_done;
  logic core_read_fails;
  logic core_read_done;

  always_comb begin
    core_write_fails = 1'b0;
    core_write_done = 1'b0;
    if (write_state_q == WRITE_CORE) begin
      if (write_kernel_q) begin
        if (kern_req & kern_owner_write_q) begin
          core_write_done = kern_finish;
        end else begin
          core_write_fails = core_in_reset;
        end
      end else begin
        if (sine_req) begin
          core_write_done = sine_finish;
        end else begin
          core_write_fails = core_in_reset;
        end
      end
    end
  end

  always_comb begin
    core_read_fails = 1'b0;
    core_read_done = 1'b0;
    if (read_state_q == READ_CORE) begin
      if (kern_req & ~kern_owner_write_q) begin
        core_read_done = kern_finish;
      end else begin
        core_read_fails = core_in_reset;
      end
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_state_q <= WRITE_IDLE;
      write_kernel_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (aw_accept) begin
            aw_full_q <= 1'b1;
          end
          if (w_accept) begin
            w_full_q <= 1'b1;
          end
          aw_ready_q <= ~aw_full_q & ~aw_accept;
          w_ready_q <= ~w_full_q & ~w_accept;

          if (write_decode) begin
            write_kernel_q <= write_to_kernel;
            if (write_to_registers) begin
              write_state_q <= WRITE_RESPONSE;
              axi_bvalid <= 1'b1;
              axi_bresp <= RESP_OKAY;
            end else if ((write_to_sine | write_to_kernel) & ~core_in_reset) begin
              write_state_q <= WRITE_CORE;
            end else begin
              write_state_q <= WRITE_RESPONSE;
              axi_bvalid <= 1'b1;
              axi_bresp <= (write_to_sine | write_to_kernel) ? RESP_SLVERR : RESP_DECERR;
            end
          end
        end
        WRITE_CORE: begin
          if (core_write_done | core_write_fails) begin
            write_state_q <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
            axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
          end
        end
        default: begin
          if (axi_bready) begin
            write_state_q <= WRITE_IDLE;
            aw_full_q <= 1'b0;
            w_full_q <= 1'b0;
            aw_ready_q <= 1'b1;
            w_ready_q <= 1'b1;
            axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        header_error_q;
  logic        orphan_error_q;
  logic        register_write;
  logic [9:0]  write_offset;

  assign register_write = write_decode & write_to_registers;
  assign write_offset = aw_addr_q[11:2];

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      reg_enable <= 1'b0;
      header_error_q <= 1'b0;
      orphan_error_q <= 1'b0;
    end else begin
      if (register_write & (write_offset == OFFSET_CTRL) & w_strb_q[0]) begin
        reg_enable <= w_data_q[0];
      end

      // W1C flags, where a new event wins over the clear
      if (header_event) begin
        header_error_q <= 1'b1;
      end else if (register_write & (write_offset == OFFSET_STATUS) & w_strb_q[0] & w_data_q[1]) begin
        header_error_q <= 1'b0;
      end
      if (orphan_event) begin
        orphan_error_q <= 1'b1;
      end else if (register_write & (write_offset == OFFSET_STATUS) & w_strb_q[0] & w_data_q[2]) begin
        orphan_error_q <= 1'b0;
      end
    end
  end

  // Discard counts
  // A clear acts on the old value, so the events of the clearing cycle are
  // counted after it, as an event wins over the clear of its flag. The sums
  // for 0 to 3 events come from ctl_clk registers alone and the events only
  // select one, because the events arrive from clk with one clk period to go.
  logic        discard_write;
  logic        header_discards_clear;
  logic        orphan_drops_clear;
  logic [15:0] header_discards_kept;
  logic [15:0] orphan_drops_kept;
  logic [15:0] header_discards_sums [4];
  logic [15:0] orphan_drops_sums [4];
  logic [15:0] header_discards_q;
  logic [15:0] orphan_drops_q;

  function automatic logic [15:0] saturating_sum(input logic [15:0] value, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(events);
    saturating_sum = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign discard_write = register_write & (write_offset == OFFSET_DISCARD_COUNT);
  assign header_discards_clear = discard_write & (w_strb_q[0] | w_strb_q[1]);
  assign orphan_drops_clear = discard_write & (w_strb_q[2] | w_strb_q[3]);
  assign header_discards_kept = header_discards_clear ? 16'd0 : header_discards_q;
  assign orphan_drops_kept = orphan_drops_clear ? 16'd0 : orphan_drops_q;

  always_comb begin
    for (int events = 0; events < 4; events++) begin
      header_discards_sums[events] = saturating_sum(header_discards_kept, 2'(events));
      orphan_drops_sums[events] = saturating_sum(orphan_drops_kept, 2'(events));
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      header_discards_q <= 16'd0;
      orphan_drops_q <= 16'd0;
    end else begin
      header_discards_q <= header_discards_sums[header_events];
      orphan_drops_q <= orphan_drops_sums[orphan_events];
    end
  end

  // Bin and coefficient registers
  // Each sits behind its own clock gate, opened only by a write to it.
  logic [15:0] bin_word [2];
  logic [31:0] coef_word [2][5];
  logic        coef_written;

  for (genvar index = 0; index < 2; index++) begin : g_bin_word

    logic        hit;
    logic        word_clk;
    logic [15:0] value_q;

    assign hit = register_write & (write_offset == (index == 0 ? OFFSET_BIN_BASE : OFFSET_BIN_STEP));

    clock_gate u_gate (
      .clk         (ctl_clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge ctl_rst_n) begin
      if (!ctl_rst_n) begin
        value_q <= 16'd0;
      end else begin
        value_q <= (value_q & ~write_mask[15:0]) | (w_data_q[15:0] & write_mask[15:0]);
      end
    end

    assign bin_word[index] = value_q;

  end

  assign reg_bin_base = bin_word[0];
  assign reg_bin_step = bin_word[1];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    for (genvar coef = 0; coef < 5; coef++) begin : g_coef

      logic        hit;
      logic        coef_clk;
      logic [31:0] value_q;

      assign hit = register_write & (write_offset == (axis == 0 ? OFFSET_AXIS_0 : OFFSET_AXIS_1) + 10'(coef));

      clock_gate u_gate (
        .clk         (ctl_clk),
        .enable      (hit),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
      );

      always_ff @(posedge coef_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          value_q <= 32'd0;
        end else begin
          value_q <= (value_q & ~write_mask) | (w_data_q & write_mask);
        end
      end

      assign coef_word[axis][coef] = value_q;

    end

    assign reg_pre_c1[axis] = coef_word[axis][COEF_PRE_C1];
    assign reg_pre_c2[axis] = coef_word[axis][COEF_PRE_C2];
    assign reg_fresnel_k[axis] = coef_word[axis][COEF_FRESNEL_K];
    assign reg_post_c1[axis] = coef_word[axis][COEF_POST_C1];
    assign reg_post_c2[axis] = coef_word[axis][COEF_POST_C2];
  end

  // A write of any byte marks the coefficients stale, and so does the
  // control reset itself.
  assign coef_written = register_write & (|w_strb_q) & (
    (write_offset == OFFSET_BIN_BASE) |
    (write_offset == OFFSET_BIN_STEP) |
    ((write_offset >= OFFSET_AXIS_0) & (write_offset <= OFFSET_AXIS_0 + 10'd4)) |
    ((write_offset >= OFFSET_AXIS_1) & (write_offset <= OFFSET_AXIS_1 + 10'd4)));

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      reg_coef_dirty <= 1'b1;
    end else begin
      reg_coef_dirty <= coef_written;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [9:0]  read_offset;
  logic [31:0] register_value;
  logic        core_busy;
  logic [4:0]  core_status_bin;

  // The core fields read 0 for the whole core reset
  assign core_busy = (status_busy | beam_busy) & core_reset_n;
  assign core_status_bin = status_bin & {5{core_reset_n}};

  assign read_offset = ar_addr_q[11:2];

  always_comb begin
    register_value = 32'd0;
    case (read_offset)
      OFFSET_ID: register_value = ID_VALUE;
      OFFSET_CTRL: register_value = {31'd0, reg_enable};
      OFFSET_STATUS: register_value = {19'd0, core_status_bin, 4'd0, ~core_reset_n, orphan_error_q, header_error_q, core_busy};
      OFFSET_BIN_COUNT: register_value = beam_count;
      OFFSET_BIN_BASE: register_value = {16'd0, reg_bin_base};
      OFFSET_BIN_STEP: register_value = {16'd0, reg_bin_step};
      OFFSET_DISCARD_COUNT: register_value = {orphan_drops_q, header_discards_q};
      default: begin
        for (int axis = 0; axis < 2; axis++) begin
          for (int coef = 0; coef < 5; coef++) begin
            if (read_offset == (axis == 0 ? OFFSET_AXIS_0 : OFFSET_AXIS_1) + 10'(coef)) begin
              register_value = coef_word[axis][coef];
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      read_state_q <= READ_IDLE;
      ar_ready_q <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          ar_ready_q <= ~ar_accept;
          if (ar_accept) begin
            read_state_q <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          if (read_from_registers) begin
            read_state_q <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
            axi_rresp <= RESP_OKAY;
            axi_rdata <= register_value;
          end else if (read_from_kernel & ~core_in_reset) begin
            read_state_q <= READ_CORE;
          end else begin
            read_state_q <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
            axi_rresp <= (read_from_sine | read_from_kernel) ? RESP_SLVERR : RESP_DECERR;
            axi_rdata <= 32'd0;
          end
        end
        READ_CORE: begin
          if (core_read_done | core_read_fails) begin
            read_state_q <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
            axi_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
            axi_rdata <= core_in_reset ? 32'd0 : kern_rdata;
          end
        end
        default: begin
          if (axi_rready) begin
            read_state_q <= READ_IDLE;
            ar_ready_q <= 1'b1;
            axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
