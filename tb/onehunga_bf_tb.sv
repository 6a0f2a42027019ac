// ============================================================================
// onehunga_bf_tb.sv  Self-checking top-level testbench of Onehunga-BF
// ============================================================================

module onehunga_bf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BEATS = 512;
  localparam int TABLE_WORDS = 256;

  // Inputs change this long after the clk edge
  localparam realtime DRIVE_DELAY = 0.1;

  // Register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_BIN_COUNT = 16'h000C;
  localparam logic [15:0] REG_BIN_BASE = 16'h0010;
  localparam logic [15:0] REG_BIN_STEP = 16'h0014;
  localparam logic [15:0] REG_DISCARD_COUNT = 16'h0018;
  localparam logic [15:0] SINE_BASE = 16'h1000;
  localparam logic [15:0] KERNEL_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4F42_0001;

  // STATUS fields
  localparam int BUSY = 0;
  localparam int HEADER_ERROR = 1;
  localparam int ORPHAN_ERROR = 2;
  localparam int CORE_RESET = 3;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Limits of the specification
  localparam int BIN_CYCLES_LIMIT = 2600;
  localparam int REGISTER_RESPONSE_CTL_CYCLES = 16;
  localparam int SINE_RESPONSE_CLK_CYCLES = 1024;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name = "workload";
  string       next_test = "";
  string       case_folder = "tests/cases";
  int unsigned seed = 1;
  real         period_ns = 6.25;
  longint      watchdog_cycles = 200000;

  // Number of the last clk edge
  longint      edge_count = 0;

  // ==========================================================================
  // Clock, resets and the design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic        elem_valid;
  logic        elem_ready;
  logic        elem_header;
  logic [63:0] elem_data;
  logic        beam_valid;
  logic        beam_ready;
  logic        beam_last;
  logic [4:0]  beam_bin;
  logic [5:0]  beam_exp;
  logic [63:0] beam_data;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        ctl_phase;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 6.25;
      end
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  onehunga_bf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .elem_valid  (elem_valid),
    .elem_ready  (elem_ready),
    .elem_header (elem_header),
    .elem_data   (elem_data),
    .beam_valid  (beam_valid),
    .beam_ready  (beam_ready),
    .beam_last   (beam_last),
    .beam_bin    (beam_bin),
    .beam_exp    (beam_exp),
    .beam_data   (beam_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .ctl_phase   (ctl_phase)
  );

  // ==========================================================================
  // Agents and stream rules
  // ==========================================================================

  element_source u_source (
    .clk         (clk),
    .elem_ready  (elem_ready),
    .elem_valid  (elem_valid),
    .elem_header (elem_header),
    .elem_data   (elem_data)
  );

  beam_sink u_sink (
    .clk        (clk),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_last  (beam_last),
    .beam_bin   (beam_bin),
    .beam_exp   (beam_exp),
    .beam_data  (beam_data)
  );

  axi_lite_master u_axi (
    .clk       (clk),
    .ctl_phase (ctl_phase),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  logic elem_rule_broken;
  logic beam_rule_broken;
  logic checks_enabled = 1'b0;

  // The element stream is the bench's own, and is checked as well
  stream_checker #(.NAME("element input"), .WIDTH(65)) u_elem_rules (
    .clk       (clk),
    .enable    (checks_enabled && rst_n),
    .valid     (elem_valid),
    .ready     (elem_ready),
    .payload   ({elem_header, elem_data}),
    .violation (elem_rule_broken)
  );

  stream_checker #(.NAME("beam output"), .WIDTH(76)) u_beam_rules (
    .clk       (clk),
    .enable    (checks_enabled && rst_n),
    .valid     (beam_valid),
    .ready     (beam_ready),
    .payload   ({beam_last, beam_bin, beam_exp, beam_data}),
    .violation (beam_rule_broken)
  );

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  int unsigned errors = 0;
  bit          finished = 1'b0;

  function automatic string now_text();
    return $sformatf("cycle %0d", edge_count);
  endfunction

  task automatic finish_fail(input string message);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("ERROR: %s (%s)", message, now_text());
    $display("RESULT: test=%s seed=%0d failed with %0d error(s)", test_name, seed, errors + 1);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_pass();
    if (finished) begin
      return;
    end
    if (errors != 0) begin
      finish_fail($sformatf("%0d error(s) seen", errors));
      return;
    end
    finished = 1'b1;
    $display("RESULT: test=%s seed=%0d passed at cycle %0d", test_name, seed, edge_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Count an error and go on, ending the run after a few
  function automatic void note_error(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR: %s (%s)", message, now_text());
  endfunction

  always @(posedge clk) begin
    if (elem_rule_broken === 1'b1) begin
      finish_fail("element input broke the valid and ready rules");
    end
    if (beam_rule_broken === 1'b1) begin
      finish_fail("beam output broke the valid and ready rules");
    end
    if (errors >= 8) begin
      finish_fail("too many errors");
    end
  end

  // ==========================================================================
  // Edge numbers and reset windows
  // ==========================================================================

  // A pin level sampled at edge n is in force in the cycle that ends at
  // edge n + 2.
  logic [3:0]  core_pin_history = '0;
  logic [3:0]  control_pin_history = '0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    core_pin_history <= {core_pin_history[2:0], rst_n};
    control_pin_history <= {control_pin_history[2:0], axi_rst_n};
  end

  // For the cycle that ends at the next edge, seen mid-cycle. In test_mode
  // both reset synchronizers are bypassed and the pins act directly.
  function automatic bit core_in_reset();
    return test_mode ? !rst_n : !core_pin_history[1];
  endfunction

  function automatic bit control_in_reset();
    return test_mode ? !axi_rst_n : !control_pin_history[1];
  endfunction

  function automatic bit core_reset_just_ended();
    return test_mode ? (rst_n && !core_pin_history[0]) : (core_pin_history[1] && !core_pin_history[2]);
  endfunction

  function automatic bit control_reset_just_ended();
    return test_mode ? (axi_rst_n && !control_pin_history[0])
                     : (control_pin_history[1] && !control_pin_history[2]);
  endfunction

  // ==========================================================================
  // Port rules around resets
  // ==========================================================================

  logic        last_phase = 1'b0;
  bit          both_in_reset_before = 1'b1;
  longint      phase_toggles_in_control_reset = 0;
  longint      phase_toggles_in_core_reset = 0;
  bit          ready_after_core_reset_seen = 1'b0;
  int          core_resets_ended = 0;
  bit          ready_after_control_reset_seen = 1'b0;
  bit          control_reset_ended_pending = 1'b0;
  bit          control_ready_rise_pending = 1'b0;

  always @(negedge clk) begin
    bit both;

    if (checks_enabled && !finished) begin
      both = core_in_reset() && control_in_reset();

      // Divider
      if (both) begin
        if (ctl_phase !== 1'b0) begin
          note_error("ctl_phase is not low while both resets are in force");
        end
      end else if (both_in_reset_before) begin
        if (ctl_phase !== 1'b0) begin
          note_error("ctl_phase is not low in the first cycle after both resets");
        end
      end else if (ctl_phase !== !last_phase) begin
        note_error($sformatf("ctl_phase did not toggle (core reset %0d, control reset %0d)",
                             core_in_reset(), control_in_reset()));
      end
      if (control_in_reset() && !core_in_reset() && ctl_phase !== last_phase) begin
        phase_toggles_in_control_reset++;
      end
      if (core_in_reset() && !control_in_reset() && ctl_phase !== last_phase) begin
        phase_toggles_in_core_reset++;
      end

      // Core reset: nothing transfers, nothing is offered
      if (core_in_reset()) begin
        if (elem_ready !== 1'b0) begin
          note_error("elem_ready is not low while the core reset is in force");
        end
        if (beam_valid !== 1'b0) begin
          note_error("beam_valid is not low while the core reset is in force");
        end
      end
      if (core_reset_just_ended()) begin
        ready_after_core_reset_seen = 1'b1;
        core_resets_ended++;
        if (elem_ready !== 1'b1) begin
          note_error("elem_ready is not high in the first cycle after the core reset");
        end
        if (beam_valid !== 1'b0) begin
          note_error("beam_valid is high in the first cycle after the core reset");
        end
      end

      // Control reset: no AXI transfer, every AXI valid output low
      if (control_in_reset()) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          note_error("an AXI ready output is not low while the control reset is in force");
        end
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
          note_error("an AXI valid output is not low while the control reset is in force");
        end
      end

      // Readies low up to the first ctl_clk edge after the reset, high after it
      if (control_in_reset()) begin
        control_reset_ended_pending = 1'b0;
        control_ready_rise_pending = 1'b0;
      end
      if (control_ready_rise_pending) begin
        control_ready_rise_pending = 1'b0;
        ready_after_control_reset_seen = 1'b1;
        if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
          note_error("AXI ready outputs did not rise at the first ctl_clk edge after the control reset");
        end
      end
      if (control_reset_just_ended()) begin
        control_reset_ended_pending = 1'b1;
      end
      if (control_reset_ended_pending) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          note_error("an AXI ready output is already high at the first ctl_clk edge after the control reset");
        end
        if (ctl_phase === 1'b1) begin
          control_reset_ended_pending = 1'b0;
          control_ready_rise_pending = 1'b1;
        end
      end

      last_phase = ctl_phase;
      both_in_reset_before = both;
    end
  end

  // ==========================================================================
  // Beam buffer reads
  // ==========================================================================

  // The beam skid buffer has nine entries behind a four-bit read pointer,
  // and the RTL reads an unknown at pointer values 9 to 15. A four-state
  // run shows such a read here as an unknown beat, and a two-state run only
  // through the scoreboard. The check follows the reset in force, not the
  // pin, so that it also covers the two cycles after the pin falls, in
  // which the drain still runs.
  always @(negedge clk) begin
    if (checks_enabled && !finished && !core_in_reset()) begin
      assert (!$isunknown(beam_valid))
      else finish_fail("beam_valid is unknown outside the core reset");

      if (beam_valid === 1'b1) begin
        assert (!$isunknown({beam_last, beam_bin, beam_exp, beam_data}))
        else finish_fail($sformatf("beam beat with unknown bits while beam_valid is high (last %b, bin %b, exp %b, data %h)",
                                   beam_last, beam_bin, beam_exp, beam_data));
      end
    end
  end

  // ==========================================================================
  // Element ready while a buffer is free
  // ==========================================================================

  // The loader is followed at the ports. With at most one complete bin not
  // yet drained, a buffer is free, and elem_ready may not be low in two
  // cycles in a row.
  bit          port_bin_open = 1'b0;
  int          port_samples = 0;
  int          port_bins_complete = 0;
  int          port_bins_drained = 0;
  int          ready_low_cycles = 0;

  always @(negedge clk) begin
    if (core_in_reset()) begin
      port_bin_open = 1'b0;
      port_samples = 0;
      port_bins_complete = 0;
      port_bins_drained = 0;
      ready_low_cycles = 0;
    end else begin
      if (checks_enabled && !finished && elem_ready !== 1'b1 &&
          port_bins_complete - port_bins_drained <= 1) begin
        ready_low_cycles++;
        if (ready_low_cycles == 2) begin
          note_error($sformatf("elem_ready low in two cycles in a row with %0d complete bin(s) not drained",
                               port_bins_complete - port_bins_drained));
        end
      end else begin
        ready_low_cycles = 0;
      end

      // Transfers at the coming edge
      if (elem_valid === 1'b1 && elem_ready === 1'b1) begin
        if (elem_header) begin
          port_bin_open = 1'b1;
          port_samples = 0;
        end else if (port_bin_open) begin
          port_samples++;
          if (port_samples == BEATS) begin
            port_bin_open = 1'b0;
            port_bins_complete++;
          end
        end
      end
      if (beam_valid === 1'b1 && beam_ready === 1'b1 && beam_last === 1'b1) begin
        port_bins_drained++;
      end
    end
  end

  // ==========================================================================
  // Element transfers
  // ==========================================================================

  longint      element_edges[$];

  always @(negedge clk) begin
    if (elem_valid === 1'b1 && elem_ready === 1'b1) begin
      element_edges.push_back(edge_count + 1);
      if (element_edges.size() > 4096) begin
        void'(element_edges.pop_front());
      end
    end
  end

  function automatic longint first_element_edge_after(input longint after_edge);
    foreach (element_edges[i]) begin
      if (element_edges[i] > after_edge) begin
        return element_edges[i];
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // AXI port rules
  // ==========================================================================

  // Responses only for accepted requests, held until taken
  int          writes_open = 0;
  int          reads_open = 0;
  bit          aw_taken = 1'b0;
  bit          w_taken = 1'b0;
  logic        bvalid_before = 1'b0;
  logic [1:0]  bresp_before;
  logic        rvalid_before = 1'b0;
  logic [33:0] rpayload_before;
  logic        bready_before = 1'b0;
  logic        rready_before = 1'b0;

  always @(negedge clk) begin
    if (checks_enabled && !finished && ctl_phase === 1'b1) begin
      if (control_in_reset()) begin
        writes_open = 0;
        reads_open = 0;
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end else begin

        // Held responses
        if (bvalid_before && !bready_before && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_before)) begin
          note_error("axi_bvalid or axi_bresp changed before the B handshake");
        end
        if (rvalid_before && !rready_before &&
            (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== rpayload_before)) begin
          note_error("axi_rvalid, axi_rresp or axi_rdata changed before the R handshake");
        end

        // Responses without a request
        if (axi_bvalid === 1'b1 && writes_open == 0) begin
          note_error("axi_bvalid is high with no write accepted");
        end
        if (axi_rvalid === 1'b1 && reads_open == 0) begin
          note_error("axi_rvalid is high with no read accepted");
        end

        // One transaction at a time on each channel
        if (writes_open != 0 && (axi_awready === 1'b1 || axi_wready === 1'b1)) begin
          note_error("axi_awready or axi_wready is high before the B handshake");
        end
        if (reads_open != 0 && axi_arready === 1'b1) begin
          note_error("axi_arready is high before the R handshake");
        end

        // Handshakes at the coming edge
        if (axi_awvalid && axi_awready === 1'b1) begin
          aw_taken = 1'b1;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          w_taken = 1'b1;
        end
        if (aw_taken && w_taken) begin
          aw_taken = 1'b0;
          w_taken = 1'b0;
          writes_open++;
        end
        if (axi_bvalid === 1'b1 && axi_bready) begin
          writes_open--;
        end
        if (axi_arvalid && axi_arready === 1'b1) begin
          reads_open++;
        end
        if (axi_rvalid === 1'b1 && axi_rready) begin
          reads_open--;
        end
      end
      bvalid_before = (axi_bvalid === 1'b1);
      bresp_before = axi_bresp;
      bready_before = axi_bready;
      rvalid_before = (axi_rvalid === 1'b1);
      rpayload_before = {axi_rresp, axi_rdata};
      rready_before = axi_rready;
    end
  end

  // ==========================================================================
  // DISCARD_COUNT model
  // ==========================================================================

  // Loss events of the element input, found from the ports with the loader
  // rules, and the ctl_clk edge at which each one is recorded
  localparam int HEADER_DISCARD = 0;
  localparam int ORPHAN_DROP = 1;
  localparam int FIELD_MAX = 16'hFFFF;

  typedef struct {
    int     kind;
    longint transfer_edge;
    longint earliest_edge;
  } loss_t;

  loss_t       losses[$];
  int          losses_recorded = 0;
  bit          loss_bin_open = 1'b0;
  int          loss_samples = 0;

  // Parity of the ctl_clk edge numbers while the divider runs
  int          ctl_parity = 0;

  // Pin edges of the last core reset
  longint      core_low_edge = -1;
  longint      core_high_edge = -1;

  // Field values after the last ctl_clk edge, header discards first. They
  // are known from the first control reset on, outside test_mode.
  int          model_fields [2] = '{0, 0};
  bit          model_known = 1'b0;

  // Clearing write and read of the register, from their handshakes
  bit          clear_aw_seen = 1'b0;
  bit          clear_w_seen = 1'b0;
  bit          clear_is_discard = 1'b0;
  logic [3:0]  clear_strobe_seen = '0;
  longint      clear_edge = -1;
  logic [3:0]  clear_strobe = '0;
  bit          discard_read_open = 1'b0;
  bit          discard_read_known = 1'b0;
  logic [31:0] discard_read_value = '0;

  // ctl_clk edges that recorded two events of one kind
  int          double_records [2] = '{0, 0};
  int          discard_reads_checked = 0;

  function automatic bit is_discard_address(input logic [15:0] address);
    return address[15:2] == REG_DISCARD_COUNT[15:2];
  endfunction

  function automatic bit in_core_window(input longint edge_number);
    if (core_low_edge < 0 || edge_number < core_low_edge + 2) begin
      return 1'b0;
    end
    return core_high_edge < core_low_edge || edge_number <= core_high_edge + 3;
  endfunction

  always @(posedge clk) begin
    if (core_pin_history[0] && !rst_n) begin
      core_low_edge <= edge_count + 1;
    end
    if (!core_pin_history[0] && rst_n) begin
      core_high_edge <= edge_count + 1;
    end
  end

  always @(negedge clk) begin
    longint coming;
    loss_t  loss;
    int     recorded [2];
    bit     ignored;
    bit     clearing;

    coming = edge_count + 1;
    if (test_mode) begin
      model_known = 1'b0;
    end

    // Loader outcome of a transfer at the coming edge
    if (core_in_reset()) begin
      loss_bin_open = 1'b0;
      loss_samples = 0;
    end else if (elem_valid === 1'b1 && elem_ready === 1'b1) begin
      loss.kind = -1;
      if (elem_header === 1'b1) begin
        if (loss_bin_open) begin
          loss.kind = HEADER_DISCARD;
        end
        loss_bin_open = 1'b1;
        loss_samples = 0;
      end else if (!loss_bin_open) begin
        loss.kind = ORPHAN_DROP;
      end else begin
        loss_samples++;
        if (loss_samples == BEATS) begin
          loss_bin_open = 1'b0;
        end
      end
      if (loss.kind >= 0) begin
        loss.transfer_edge = coming;
        loss.earliest_edge = coming + (core_reset_just_ended() ? 3 : 2);
        losses.push_back(loss);
      end
    end

    if (ctl_phase === 1'b1) begin
      ctl_parity = int'(coming % 2);

      // Events recorded at the coming ctl_clk edge
      recorded = '{0, 0};
      while (losses_recorded < losses.size() && losses[losses_recorded].earliest_edge <= coming) begin
        recorded[losses[losses_recorded].kind]++;
        losses_recorded++;
      end

      if (control_in_reset()) begin
        model_fields = '{0, 0};
        model_known = !test_mode;
        clear_aw_seen = 1'b0;
        clear_w_seen = 1'b0;
        clear_edge = -1;
        discard_read_open = 1'b0;
      end else begin
        ignored = in_core_window(coming);
        for (int kind = 0; kind < 2; kind++) begin
          clearing = (clear_edge == coming) && (kind == HEADER_DISCARD ? |clear_strobe[1:0] : |clear_strobe[3:2]);
          if (clearing) begin
            model_fields[kind] = 0;
          end
          if (!ignored) begin
            model_fields[kind] = (model_fields[kind] + recorded[kind] > FIELD_MAX) ? FIELD_MAX
                                                                                 : model_fields[kind] + recorded[kind];
            if (recorded[kind] == 2) begin
              double_records[kind]++;
            end
          end
        end

        // Write handshakes, the clear acting at the next ctl_clk edge
        if (axi_awvalid && axi_awready === 1'b1) begin
          clear_aw_seen = 1'b1;
          clear_is_discard = is_discard_address(axi_awaddr);
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          clear_w_seen = 1'b1;
          clear_strobe_seen = axi_wstrb;
        end
        if (clear_aw_seen && clear_w_seen) begin
          clear_aw_seen = 1'b0;
          clear_w_seen = 1'b0;
          if (clear_is_discard) begin
            clear_edge = coming + 2;
            clear_strobe = clear_strobe_seen;
          end
        end

        // A read returns the fields after its AR handshake edge
        if (axi_rvalid === 1'b1 && axi_rready && discard_read_open) begin
          discard_read_open = 1'b0;
          if (discard_read_known && checks_enabled && axi_rresp === OKAY) begin
            discard_reads_checked++;
            if (axi_rdata !== discard_read_value) begin
              note_error($sformatf("DISCARD_COUNT read 0x%08h, expected 0x%08h from the events and clears up to its AR handshake",
                                   axi_rdata, discard_read_value));
            end
          end
        end
        if (axi_arvalid && axi_arready === 1'b1 && is_discard_address(axi_araddr)) begin
          discard_read_open = 1'b1;
          discard_read_known = model_known;
          discard_read_value = {16'(model_fields[ORPHAN_DROP]), 16'(model_fields[HEADER_DISCARD])};
        end
      end
    end
  end

  // Loss events of one kind that transferred at edges first to last
  function automatic int losses_between(input int kind, input longint first, input longint last);
    int count = 0;

    for (int i = losses.size() - 1; i >= 0 && losses[i].transfer_edge >= first; i--) begin
      if (losses[i].kind == kind && losses[i].transfer_edge <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Element transfers of any kind at edges first to last
  function automatic int transfers_between(input longint first, input longint last);
    int count = 0;

    foreach (element_edges[i]) begin
      if (element_edges[i] >= first && element_edges[i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit is_ctl_edge(input longint edge_number);
    return int'(edge_number % 2) == ctl_parity;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  // A case folder holds program writes placed before element beats, the
  // element beats and the expected beam beats, as written by the model.
  localparam int MAX_WRITES = 2048;
  localparam int MAX_BEATS = 4096;

  string       case_name = "";
  logic [63:0] program_words [MAX_WRITES];
  logic [64:0] element_words [MAX_BEATS];
  logic [80:0] beam_words [MAX_BEATS];
  logic [31:0] size_words [6];
  int          write_count;
  int          element_count;
  int          beam_count;
  int          case_bins;
  logic [2:1]  case_flags;

  // Loader outcome of every beat: completed bins before beat N, the header
  // and last beat of each completed bin, and the error events
  int          bins_before [MAX_BEATS + 1];
  int          bin_header_beat [MAX_BEATS / BEATS];
  int          bin_last_beat [MAX_BEATS / BEATS];
  logic [2:1]  beat_flags [MAX_BEATS];

  // Per-beat hold-back, in cycles, used by the runs that delay beats
  int          beat_delay [MAX_BEATS];

  function automatic int unsigned write_beat(input int index);
    return program_words[index][63:48];
  endfunction

  function automatic logic [15:0] write_address(input int index);
    return program_words[index][47:32];
  endfunction

  function automatic logic [31:0] write_data(input int index);
    return program_words[index][31:0];
  endfunction

  // Model of the loader rules, applied to the case's element beats
  function automatic void follow_loader();
    bit opened = 1'b0;
    int count = 0;
    int completed = 0;

    for (int n = 0; n < element_count; n++) begin
      bins_before[n] = completed;
      beat_flags[n] = 2'b00;
      beat_delay[n] = 0;
      if (element_words[n][64]) begin
        if (opened) begin
          beat_flags[n][HEADER_ERROR] = 1'b1;
        end
        opened = 1'b1;
        count = 0;
        bin_header_beat[completed] = n;
      end else if (!opened) begin
        beat_flags[n][ORPHAN_ERROR] = 1'b1;
      end else begin
        count++;
        if (count == BEATS) begin
          opened = 1'b0;
          bin_last_beat[completed] = n;
          completed++;
        end
      end
    end
    bins_before[element_count] = completed;
  endfunction

  task automatic load_case(input string name);
    string folder = {case_folder, "/", name, "/"};

    foreach (program_words[i]) program_words[i] = 'x;
    foreach (element_words[i]) element_words[i] = 'x;
    foreach (beam_words[i]) beam_words[i] = 'x;
    foreach (size_words[i]) size_words[i] = 'x;
    $readmemh({folder, "sizes.hex"}, size_words);
    if ($isunknown(size_words[0]) || size_words[0] > MAX_WRITES || size_words[1] > MAX_BEATS ||
        size_words[2] > MAX_BEATS) begin
      finish_fail($sformatf("case %s: sizes.hex is missing or too large", name));
    end
    write_count = size_words[0];
    element_count = size_words[1];
    beam_count = size_words[2];
    case_bins = size_words[3];
    case_flags = size_words[4][2:1];
    $readmemh({folder, "program.hex"}, program_words, 0, write_count - 1);
    $readmemh({folder, "elements.hex"}, element_words, 0, element_count - 1);
    $readmemh({folder, "beams.hex"}, beam_words, 0, beam_count - 1);
    if ($isunknown(program_words[write_count - 1]) || $isunknown(element_words[element_count - 1]) ||
        $isunknown(beam_words[beam_count - 1])) begin
      finish_fail($sformatf("case %s: a file is shorter than sizes.hex says", name));
    end
    if (size_words[5] != onehunga_pkg::IQ_WIDTH) begin
      finish_fail($sformatf("case %s expects IQ_WIDTH %0d, the design has %0d",
                            name, size_words[5], onehunga_pkg::IQ_WIDTH));
    end
    follow_loader();
    if (bins_before[element_count] != case_bins || beam_count != BEATS * case_bins) begin
      finish_fail($sformatf("case %s: %0d bins by the loader rules, %0d in sizes.hex",
                            name, bins_before[element_count], case_bins));
    end
    case_name = name;
    $display("INFO: case %s: %0d writes, %0d element beats, %0d bins", name, write_count,
             element_count, case_bins);
  endtask

  // Bin index of the k-th completed bin
  function automatic logic [4:0] case_bin(input int k);
    return element_words[bin_header_beat[k]][4:0];
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // beam_next counts the beam beats of the case taken so far, and
  // beam_expected the ones that the beats offered so far must produce.
  int          beam_next = 0;
  int          beam_expected = 0;
  int          bin_mismatches = 0;
  int          bins_received = 0;
  longint      last_cycles[$];
  longint      first_cycle = 0;

  // The four passes keep the lanes busy for 2,048 cycles at least, so P1 of
  // a bin has started by then before its first beam beat.
  localparam int PASS_CYCLES = 2048;

  typedef struct {
    longint accept_edge;
    longint response_edge;
  } window_t;

  // STATUS reads that gave BUSY 0, and sine writes meant for a running bin
  window_t     idle_reads[$];
  window_t     running_writes[$];
  int          running_writes_seen = 0;

  // BUSY must have been high in a read that lies between P1 and the last beat
  function automatic void judge_bin_span(input longint first, input longint last);
    foreach (idle_reads[i]) begin
      if (idle_reads[i].accept_edge >= first - PASS_CYCLES && idle_reads[i].response_edge <= last) begin
        note_error($sformatf("STATUS read at cycles %0d to %0d gave BUSY 0, but a bin ran from cycle %0d or before until %0d",
                             idle_reads[i].accept_edge, idle_reads[i].response_edge, first - PASS_CYCLES, last));
      end
    end
    foreach (running_writes[i]) begin
      if (running_writes[i].accept_edge >= first - PASS_CYCLES && running_writes[i].response_edge <= last) begin
        running_writes_seen++;
      end
    end
    while (idle_reads.size() != 0 && idle_reads[0].response_edge < last - 4 * PASS_CYCLES) begin
      void'(idle_reads.pop_front());
    end
  endfunction

  function automatic string beam_text(input logic [31:0] beam);
    return $sformatf("(I %0d, Q %0d)", $signed(beam[15:0]), $signed(beam[31:16]));
  endfunction

  function automatic void check_beat(input logic [139:0] received);
    longint      cycle;
    logic        last;
    logic [4:0]  bin;
    logic [5:0]  exp;
    logic [63:0] data;
    logic [80:0] want;
    int          position;

    cycle = longint'(received[139:76]);
    last = received[75];
    bin = received[74:70];
    exp = received[69:64];
    data = received[63:0];

    if (beam_next >= beam_expected) begin
      note_error($sformatf("beam beat with no bin to drain (bin %0d, data 0x%016h)", bin, data));
      return;
    end
    want = beam_words[beam_next];
    position = beam_next % BEATS;
    if (position == 0) begin
      first_cycle = cycle;
    end

    if (bin !== want[76:72] || last !== want[80]) begin
      note_error($sformatf("case %s bin %0d beat %0d: beam_bin %0d beam_last %0b, expected %0d and %0b",
                           case_name, beam_next / BEATS, position, bin, last, want[76:72], want[80]));
    end
    if (exp !== want[69:64] || data !== want[63:0]) begin
      if (bin_mismatches < 3) begin
        $display("ERROR: case %s bin %0d (index %0d) beat %0d, beams (v %0d, u %0d) and (v %0d, u %0d): got exp %0d %s %s, expected exp %0d %s %s",
                 case_name, beam_next / BEATS, want[76:72], position, position / 16, 2 * (position % 16),
                 position / 16, 2 * (position % 16) + 1, exp, beam_text(data[31:0]), beam_text(data[63:32]),
                 want[69:64], beam_text(want[31:0]), beam_text(want[63:32]));
      end
      bin_mismatches++;
    end

    beam_next++;
    if (beam_next % BEATS == 0) begin
      if (bin_mismatches != 0) begin
        note_error($sformatf("case %s bin %0d (index %0d): %0d of 512 beats differ",
                             case_name, beam_next / BEATS - 1, want[76:72], bin_mismatches));
      end
      bin_mismatches = 0;
      bins_received++;
      last_cycles.push_back(cycle);
      judge_bin_span(first_cycle, cycle);
    end
  endfunction

  always @(negedge clk) begin
    while (u_sink.beats.size() != 0) begin
      check_beat(u_sink.beats.pop_front());
    end
  end

  // ==========================================================================
  // Progress watchdog
  // ==========================================================================

  longint      stall_limit = 30000;

  always @(posedge clk) begin
    if (checks_enabled && !finished) begin
      if (edge_count > watchdog_cycles) begin
        finish_fail($sformatf("watchdog: run longer than %0d cycles, case %s at beam beat %0d of %0d",
                              watchdog_cycles, case_name, beam_next, beam_expected));
      end
      if ((beam_next < beam_expected || !u_source.idle()) && !u_sink.hold && !u_source.hold &&
          edge_count - longint'(u_sink.last_transfer_cycle) > stall_limit &&
          edge_count - longint'(u_source.last_transfer_cycle) > stall_limit) begin
        finish_fail($sformatf("no transfer for %0d cycles: case %s waits for bin %0d beat %0d, %0d element beat(s) unsent",
                              stall_limit, case_name, beam_next / BEATS, beam_next % BEATS, u_source.pending()));
      end
    end
  end

  // ==========================================================================
  // AXI access with checks
  // ==========================================================================

  // One write and one read at a time, shared by all threads
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;

  function automatic bit in_sine_window(input logic [15:0] address);
    return address >= SINE_BASE && address < 16'h1400;
  endfunction

  function automatic bit in_kernel_window(input logic [15:0] address);
    return address >= KERNEL_BASE && address < 16'hC000;
  endfunction

  // Response time limits, outside resets
  function automatic void check_latency(input string what, input logic [15:0] address,
                                        input longint accept_edge, input longint response_edge);
    longint limit;

    if (accept_edge < 0 || response_edge < 0) begin
      return;
    end
    limit = in_sine_window(address) ? SINE_RESPONSE_CLK_CYCLES : 2 * REGISTER_RESPONSE_CTL_CYCLES;
    if (response_edge - accept_edge > limit) begin
      note_error($sformatf("%s at 0x%04h answered %0d clk cycles after the handshake, limit %0d",
                           what, address, response_edge - accept_edge, limit));
    end
  endfunction

  task automatic raw_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response, input logic [3:0] strobe = 4'hF);
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
    u_axi.write(address, data, response, strobe);
    write_busy = 1'b0;
    if (u_axi.write_timed_out) begin
      finish_fail($sformatf("AXI write to 0x%04h got no handshake", address));
    end
  endtask

  task automatic raw_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    u_axi.read(address, data, response);
    read_busy = 1'b0;
    if (u_axi.read_timed_out) begin
      finish_fail($sformatf("AXI read of 0x%04h got no handshake", address));
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] want = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;

    raw_write(address, data, response, strobe);
    if (response !== want) begin
      note_error($sformatf("AXI write of 0x%08h to 0x%04h answered %02b, expected %02b",
                           data, address, response, want));
    end
    check_latency("AXI write", address, u_axi.write_accept_edge, u_axi.write_response_edge);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] want = OKAY);
    logic [1:0] response;

    raw_read(address, data, response);
    if (response !== want) begin
      note_error($sformatf("AXI read of 0x%04h answered %02b, expected %02b", address, response, want));
    end
    check_latency("AXI read", address, u_axi.read_accept_edge, u_axi.read_response_edge);
  endtask

  task automatic axi_read_check(input logic [15:0] address, input logic [31:0] want_data,
                                input logic [1:0] want = OKAY, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    axi_read(address, data, want);
    if ((data & mask) !== (want_data & mask)) begin
      note_error($sformatf("AXI read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, data, want_data, mask));
    end
  endtask

  // BUSY is judged on every read: 0 when every complete bin offered has
  // drained, and 1 between P1 and the last beat of a bin (at its end)
  task automatic read_status(output logic [31:0] status);
    window_t window;
    bit      drained_before;

    drained_before = (beam_next == beam_expected) && rst_n && axi_rst_n;
    axi_read(REG_STATUS, status);
    window.accept_edge = u_axi.read_accept_edge;
    window.response_edge = u_axi.read_response_edge;
    if (status[BUSY] === 1'b0) begin
      idle_reads.push_back(window);
    end
    if (drained_before && beam_next == beam_expected && rst_n && axi_rst_n && status[BUSY] !== 1'b0) begin
      note_error($sformatf("STATUS 0x%08h shows BUSY with every bin drained", status));
    end
  endtask

  localparam logic [31:0] ERROR_FLAGS = 32'h0000_0006;

  task automatic check_status(input logic [31:0] want, input logic [31:0] mask, input string when);
    logic [31:0] status;

    read_status(status);
    if ((status & mask) !== (want & mask)) begin
      note_error($sformatf("STATUS 0x%08h %s, expected 0x%08h under mask 0x%08h", status, when, want, mask));
    end
  endtask

  task automatic clear_flags();
    axi_write(REG_STATUS, ERROR_FLAGS);
  endtask

  task automatic check_bin_count(input int want);
    axi_read_check(REG_BIN_COUNT, want);
  endtask

  function automatic logic [15:0] kernel_address(input int bin, input int axis, input int word);
    return KERNEL_BASE + 16'(8 * (64 * bin + 32 * axis + word));
  endfunction

  // Last value that the case writes to an address before a beat
  function automatic logic [31:0] value_before(input logic [15:0] address, input int beat);
    logic [31:0] value = 'x;

    for (int i = 0; i < write_count && write_beat(i) <= beat; i++) begin
      if (write_address(i) == address) begin
        value = write_data(i);
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // DISCARD_COUNT access and loss events
  // ==========================================================================

  function automatic logic [31:0] discard_value(input int headers, input int orphans);
    return {16'(orphans), 16'(headers)};
  endfunction

  // The response rises at the ctl_clk edge after the handshake
  task automatic read_discards(output logic [31:0] value, input logic [15:0] address = REG_DISCARD_COUNT);
    axi_read(address, value, OKAY);
    if (u_axi.read_response_edge != u_axi.read_accept_edge + 2) begin
      note_error($sformatf("DISCARD_COUNT read accepted at edge %0d answered at %0d, expected %0d",
                           u_axi.read_accept_edge, u_axi.read_response_edge, u_axi.read_accept_edge + 2));
    end
  endtask

  task automatic check_discards(input int headers, input int orphans, input string when);
    logic [31:0] value;

    read_discards(value);
    if (value !== discard_value(headers, orphans)) begin
      note_error($sformatf("DISCARD_COUNT 0x%08h %s, expected %0d orphan drops and %0d header discards",
                           value, when, orphans, headers));
    end
  endtask

  task automatic clear_discards(input logic [3:0] strobe, input logic [31:0] data = 32'hFFFF_FFFF,
                                input logic [15:0] address = REG_DISCARD_COUNT);
    axi_write(address, data, OKAY, strobe);
    if (u_axi.write_response_edge != u_axi.write_accept_edge + 2) begin
      note_error($sformatf("DISCARD_COUNT write accepted at edge %0d answered at %0d, expected %0d",
                           u_axi.write_accept_edge, u_axi.write_response_edge, u_axi.write_accept_edge + 2));
    end
  endtask

  // A clearing write, and a read accepted at the edge where the clear acts
  task automatic clear_with_read(input logic [3:0] strobe, output logic [31:0] value, output longint edge_number);
    u_axi.response_stall_percent = 0;
    u_axi.ctl_edge();
    fork
      clear_discards(strobe, 32'h0000_0000);
      begin
        u_axi.next_ctl_edge();
        read_discards(value);
      end
    join
    edge_number = u_axi.write_response_edge;
    if (u_axi.read_accept_edge != edge_number) begin
      note_error($sformatf("read meant for the clearing edge %0d accepted at %0d", edge_number, u_axi.read_accept_edge));
    end
  endtask

  function automatic void push_orphans(input int count);
    for (int i = 0; i < count; i++) begin
      u_source.push(1'b0, {32'(i), 32'hC0DE_0000 ^ 32'(i)});
    end
  endfunction

  function automatic void push_headers(input int count);
    for (int i = 0; i < count; i++) begin
      u_source.push(1'b1, {32'hFFFF_0000, 16'(i * 97), 11'h7FF, 5'(i)});
    end
  endfunction

  // Every event of the beats sent is recorded by the third edge after the
  // last transfer, or the fourth for a beat of the first cycle after a
  // core reset
  task automatic settle_losses();
    wait_source_idle();
    wait_cycles(8);
  endtask

  // A short core reset, which closes an open bin without counting it
  task automatic close_bin();
    longint low_edge;
    longint high_edge;

    drive_core_reset(1'b0, low_edge);
    wait_cycles(4);
    drive_core_reset(1'b1, high_edge);
    wait_cycles(8);
  endtask

  // Both fields from 0 with the given counts, no bin open before or after
  task automatic load_fields(input int headers, input int orphans);
    clear_discards(4'hF, 32'h0000_0000);
    push_orphans(orphans);
    push_headers(headers + 1);
    settle_losses();
    close_bin();
    check_discards(headers, orphans, "after loading both fields");
  endtask

  // Outside the first cycle after a core reset elem_ready is high only in
  // ctl_phase cycles, so only orphans taken in that cycle and the next can
  // be recorded two at one edge
  function automatic void report_double_records(input string run);
    $display("INFO: %s: two events at one ctl_clk edge %0d times for header discards, %0d for orphan drops, %0d reads checked",
             run, double_records[HEADER_DISCARD], double_records[ORPHAN_DROP], discard_reads_checked);
  endfunction

  // ==========================================================================
  // Element beats and playback
  // ==========================================================================

  // Return just after the edge, where inputs may change
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
  endtask

  task automatic wait_source_idle();
    while (!u_source.idle()) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_beams(input int count);
    while (beam_next < count) begin
      @(negedge clk);
    end
  endtask

  // Every bin completed by the beats offered so far has drained
  task automatic wait_drained();
    wait_source_idle();
    wait_beams(beam_expected);
  endtask

  function automatic void offer_beat(input int n);
    u_source.push(element_words[n][64], element_words[n][63:0], beat_delay[n]);
    if (BEATS * bins_before[n + 1] > beam_expected) begin
      beam_expected = BEATS * bins_before[n + 1];
    end
  endfunction

  // Offer beats first to end - 1, making the program writes placed before
  // them once the bins completed ahead of each write have drained. With
  // with_program low the writes placed before the first beat are left out.
  task automatic play(input int first = 0, input int end_beat = -1, input bit with_program = 1'b1,
                      input int early_beat = -1);
    int w = 0;
    int n = first;

    if (end_beat < 0) begin
      end_beat = element_count;
    end
    while (w < write_count && write_beat(w) < first) begin
      w++;
    end
    if (!with_program) begin
      while (w < write_count && write_beat(w) == first) begin
        w++;
      end
    end
    while (n < end_beat) begin
      if (w < write_count && write_beat(w) == n && n == early_beat) begin
        early_writes(n, w);
        n = bin_last_beat[bins_before[n]] + 1;
      end else begin
        if (w < write_count && write_beat(w) == n) begin
          wait_source_idle();
          wait_beams(BEATS * bins_before[n]);
          while (w < write_count && write_beat(w) == n) begin
            axi_write(write_address(w), write_data(w));
            w++;
          end
        end
        offer_beat(n);
        n++;
      end
    end
  endtask

  // Register writes placed before beat n, made while the bin ahead of them
  // runs and after the next bin has been loaded, so that the coefficients
  // already computed for it must be discarded. The running bin's P1 comes
  // after its last beat and the next P1 at least 2,048 cycles later, and
  // the writes must be answered before then.
  task automatic early_writes(input int n, inout int w);
    logic [31:0] status;
    longint      p1_after;

    wait_source_idle();
    p1_after = u_source.last_transfer_cycle;
    wait_beams(BEATS * (bins_before[n] - 1));
    do begin
      read_status(status);
    end while (status[BUSY] !== 1'b1);
    for (int k = n; k <= bin_last_beat[bins_before[n]]; k++) begin
      offer_beat(k);
    end
    wait_source_idle();
    wait_cycles(200);
    while (w < write_count && write_beat(w) == n) begin
      if (write_address(w) >= SINE_BASE) begin
        finish_fail("a sine or kernel write was placed in a running bin");
      end
      axi_write(write_address(w), write_data(w));
      if (u_axi.write_response_edge >= p1_after + PASS_CYCLES) begin
        note_error($sformatf("the write to 0x%04h meant to come before the next P1 was answered too late",
                             write_address(w)));
      end
      w++;
    end
  endtask

  // Register writes placed before beat 0, ENABLE last
  task automatic program_registers();
    for (int i = 0; i < write_count && write_beat(i) == 0; i++) begin
      if (write_address(i) < SINE_BASE) begin
        axi_write(write_address(i), write_data(i));
      end
    end
  endtask

  // Wait until P1 of the k-th bin of the case has started, from STATUS
  task automatic wait_p1_started(input int k);
    logic [31:0] status;
    int          polls = 0;

    do begin
      read_status(status);
      if (++polls > 3000) begin
        finish_fail($sformatf("P1 of bin %0d of case %s never showed in STATUS", k, case_name));
      end
    end while (!(status[BUSY] === 1'b1 && status[12:8] === case_bin(k)));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Drive a reset pin just after the next clk edge, and return the edge
  // that first samples the new level
  task automatic drive_core_reset(input bit level, output longint sample_edge);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = level;
    sample_edge = edge_count + 1;
  endtask

  task automatic drive_control_reset(input bit level, output longint sample_edge);
    @(posedge clk);
    #(DRIVE_DELAY);
    axi_rst_n = level;
    sample_edge = edge_count + 1;
  endtask

  // Return just after the ctl_clk edge at which the AXI readies rise, for
  // a control reset pin first sampled high at high_edge
  task automatic wait_ready_rise(input longint high_edge, output longint rise_edge);
    while (u_axi.current_edge < high_edge + 2) begin
      u_axi.next_ctl_edge();
    end
    rise_edge = u_axi.current_edge;
  endtask

  // Both pins are low from the start, and the core reset is released first.
  // The control domain then sees ctl_clk edges while its reset is still
  // in force, which a simulator that starts at zero needs for the
  // flip-flops whose reset only acts on an edge. The short release before
  // that gives the synchronized resets a falling edge even when a random
  // start leaves them low from time zero.
  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    checks_enabled = 1'b1;
    u_sink.hold = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(6);
    axi_rst_n = 1'b1;
    wait_cycles(4);
    axi_read_check(REG_ID, ID_VALUE);
  endtask

  // Core reset: beats withdrawn, bins in flight lost
  task automatic lose_bins_in_flight();
    while (u_sink.beats.size() != 0) begin
      check_beat(u_sink.beats.pop_front());
    end
    bin_mismatches = 0;
  endtask

  // Bins drained and the flags at the end of a case
  task automatic check_case_end(input int bins_before_case = 0, input bit check_flags = 1'b1);
    wait_drained();
    check_bin_count(bins_before_case + case_bins);
    if (check_flags) begin
      check_status({29'd0, case_flags, 1'b0}, ERROR_FLAGS, $sformatf("at the end of case %s", case_name));
    end
  endtask
  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // The sustained case at full rate. It also gives the activity for power,
  // so nothing else happens in the run.
  task automatic run_workload();
    longint worst = 0;
    longint total = 0;

    watchdog_cycles = 60000;
    start_up();
    load_case("sustained");
    play();
    check_case_end();

    // Bin period from the third bin on
    for (int i = 2; i < last_cycles.size(); i++) begin
      longint gap = last_cycles[i] - last_cycles[i-1];
      total += gap;
      worst = (gap > worst) ? gap : worst;
    end
    if (last_cycles.size() < 4) begin
      finish_fail("too few bins to measure the bin period");
    end
    $display("INFO: bin period from the third bin on: mean %0d, worst %0d cycles",
             total / (last_cycles.size() - 2), worst);
    $display("FIGURE bin_cycles %0d", worst);
    if (worst > BIN_CYCLES_LIMIT) begin
      note_error($sformatf("beam_last transfers %0d cycles apart, limit %0d", worst, BIN_CYCLES_LIMIT));
    end
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [1:0]  response;
    longint      accept_edge;
    longint      response_edge;
  } access_t;

  access_t     traffic[$];
  bit          traffic_stop = 1'b0;

  // Kernel and sine table writes of the values already stored
  task automatic core_window_writes();
    logic [1:0] response;
    access_t    item;

    for (int i = 0; !traffic_stop; i++) begin
      if (i % 2 == 0) begin
        item.address = kernel_address(case_bin(0), (i / 2) % 2, (i / 4) % 32) + 16'(4 * ((i / 128) % 2));
      end else begin
        item.address = SINE_BASE + 16'(4 * ((i * 37) % TABLE_WORDS));
      end
      raw_write(item.address, value_before(item.address, 0), response);
      item.write = 1'b1;
      item.response = response;
      item.accept_edge = u_axi.write_accept_edge;
      item.response_edge = u_axi.write_response_edge;
      traffic.push_back(item);
    end
  endtask

  task automatic core_window_reads();
    logic [1:0]  response;
    logic [31:0] data;
    access_t     item;

    for (int i = 0; !traffic_stop; i++) begin
      item.address = kernel_address(case_bin(1), i % 2, (i * 5) % 32) + 16'(4 * ((i / 2) % 2));
      raw_read(item.address, data, response);
      if (response === OKAY && data !== value_before(item.address, 0)) begin
        note_error($sformatf("kernel read of 0x%04h gave 0x%08h, expected 0x%08h",
                             item.address, data, value_before(item.address, 0)));
      end
      item.write = 1'b0;
      item.response = response;
      item.accept_edge = u_axi.read_accept_edge;
      item.response_edge = u_axi.read_response_edge;
      traffic.push_back(item);
    end
  endtask

  // Responses against the reset. With n and m the edges that sample the
  // pin low and high again, the reset is in force from n + 2 to m + 1.
  task automatic judge_traffic(input longint low_edge, input longint high_edge);
    int in_reset = 0;
    int outstanding = 0;
    int normal = 0;

    foreach (traffic[i]) begin
      access_t    item = traffic[i];
      logic [1:0] want;

      if (item.accept_edge >= high_edge + 2 || item.response_edge < low_edge + 2) begin
        want = OKAY;
        normal++;
      end else begin
        want = SLVERR;
        if (item.accept_edge >= low_edge + 2) begin
          in_reset++;
        end else begin
          outstanding++;
        end
      end
      if (item.response !== want) begin
        note_error($sformatf("%s at 0x%04h accepted at edge %0d and answered at %0d with %02b, expected %02b (reset in force at edges %0d to %0d)",
                             item.write ? "write" : "read", item.address, item.accept_edge,
                             item.response_edge, item.response, want, low_edge + 2, high_edge + 1));
      end
    end
    $display("INFO: sine and kernel accesses: %0d outstanding at the core reset, %0d during it, %0d outside it",
             outstanding, in_reset, normal);
    if (in_reset == 0) begin
      note_error("no sine or kernel access arrived during the core reset");
    end
  endtask

  task automatic run_core_reset();
    longint      low_edge;
    longint      high_edge;
    longint      first_edge;
    int          restart;
    logic [31:0] status;
    logic [15:0] address;

    watchdog_cycles = 100000;
    start_up();
    load_case("sustained");
    play(0, bin_last_beat[3] + 1);
    u_sink.stall_percent = 30;

    // Reset in the second drain, at a write handshake, with accesses going on
    wait_beams(BEATS + 200);
    traffic.delete();
    traffic_stop = 1'b0;
    fork
      core_window_writes();
      core_window_reads();
      begin

        // A sine write offered with the slave ready: the pin is sampled low
        // at its handshake edge, so the reset starts while it is outstanding
        do begin
          @(negedge clk);
        end while (!(ctl_phase === 1'b0 && axi_awvalid && axi_awready === 1'b1 &&
                     in_sine_window(axi_awaddr) && traffic.size() >= 6));
        drive_core_reset(1'b0, low_edge);
        u_source.withdraw();
        wait_cycles(50);
        lose_bins_in_flight();
        traffic_stop = 1'b1;
      end
    join
    restart = bins_received;
    $display("INFO: core reset sampled at edge %0d, %0d bins received before it", low_edge, restart);

    // Inside the reset
    read_status(status);
    if (status[CORE_RESET] !== 1'b1 || status[BUSY] !== 1'b0 || status[12:8] !== 5'd0) begin
      note_error($sformatf("STATUS 0x%08h in the core reset, expected CORE_RESET 1, BUSY 0 and P1_BIN 0", status));
    end
    check_bin_count(0);
    axi_read_check(REG_CTRL, 32'h1);

    // Beats from the first lost bin on, its header waiting at the port
    u_sink.stall_percent = 0;
    beam_next = BEATS * restart;
    beam_expected = beam_next;
    bin_mismatches = 0;
    play(bin_header_beat[restart], -1, 1'b0);
    wait_cycles(4);
    if (elem_valid !== 1'b1 || elem_header !== 1'b1) begin
      finish_fail("no header is offered in the core reset");
    end

    // Release, with a kernel read and write at the first ctl_clk edge at
    // or after m + 2
    u_axi.ctl_edge();
    drive_core_reset(1'b1, high_edge);
    while (u_axi.current_edge < high_edge) begin
      u_axi.next_ctl_edge();
    end
    address = kernel_address(case_bin(2), 1, 17);
    fork
      axi_read_check(address, value_before(address, 0));
      axi_write(address + 16'd4, value_before(address + 16'd4, 0));
    join
    if (u_axi.read_accept_edge != high_edge + 2 && u_axi.read_accept_edge != high_edge + 3) begin
      note_error($sformatf("kernel read offered for edge %0d after the core reset was accepted at %0d",
                           high_edge + 2, u_axi.read_accept_edge));
    end
    judge_traffic(low_edge, high_edge);

    if (!ready_after_core_reset_seen) begin
      note_error("the first cycle after the core reset was not checked");
    end
    first_edge = first_element_edge_after(high_edge);
    if (first_edge != high_edge + 2) begin
      note_error($sformatf("first element beat after the core reset taken at edge %0d, expected %0d",
                           first_edge, high_edge + 2));
    end

    // The lost bins again, then the rest of the case
    wait_drained();
    check_bin_count(case_bins - restart);
    check_status(32'h0, 32'h0000_000F, "after the core reset");
    if (phase_toggles_in_core_reset < 40) begin
      note_error("ctl_phase did not keep toggling through the core reset");
    end
  endtask

  // ==========================================================================
  // Run: control_reset
  // ==========================================================================

  task automatic check_register_reset_values();
    axi_read_check(REG_ID, ID_VALUE);
    axi_read_check(REG_CTRL, 32'h0);
    check_status(32'h0, ERROR_FLAGS, "after the control reset");
    for (int i = 0; i < write_count && write_beat(i) == 0; i++) begin
      if (write_address(i) < SINE_BASE && write_address(i) != REG_CTRL) begin
        axi_read_check(write_address(i), 32'h0);
      end
    end
  endtask

  task automatic run_control_reset();
    longint      low_edge;
    longint      high_edge;
    longint      rise_edge;
    longint      toggles_before;
    logic [31:0] data;
    logic [1:0]  response;

    watchdog_cycles = 100000;
    start_up();
    load_case("sustained");

    // An orphan beat first, so that the reset has a flag to clear
    u_source.push(1'b0, 64'h0123_4567_89AB_CDEF);
    play(0, bin_last_beat[2] + 1);
    wait_p1_started(1);
    check_status(32'h4, ERROR_FLAGS, "after an orphan beat");

    // Reset at a read handshake, with a write offered at the same edge,
    // both then dropped
    fork
      raw_read(REG_BIN_BASE, data, response);
      raw_write(REG_BIN_STEP, 32'h0000_0123, response);
      begin
        do begin
          @(negedge clk);
        end while (!(ctl_phase === 1'b1 && axi_arvalid && axi_arready === 1'b1));
        drive_control_reset(1'b0, low_edge);
        wait_cycles(3);
        u_axi.abort = 1'b1;
      end
    join
    toggles_before = phase_toggles_in_control_reset;

    // An orphan in the reset leaves no flag. It is taken once P1 of the
    // second bin has read its buffer.
    u_source.push(1'b0, 64'hFEDC_BA98_7654_3210);
    wait_cycles(1200);
    if (!u_source.idle()) begin
      note_error("the orphan beat was not taken during the control reset");
    end
    if (phase_toggles_in_control_reset - toggles_before < 1100) begin
      note_error("ctl_phase did not keep toggling through the control reset");
    end

    // Release, with a read and a write at the ctl_clk edge after the one
    // where the readies rise, the first that can take them
    u_axi.ctl_edge();
    u_axi.abort = 1'b0;
    ready_after_control_reset_seen = 1'b0;
    drive_control_reset(1'b1, high_edge);
    wait_ready_rise(high_edge, rise_edge);
    fork
      axi_read_check(REG_CTRL, 32'h0);
      axi_write(REG_BIN_STEP, 32'h0);
    join
    if (u_axi.read_accept_edge != rise_edge + 2 || u_axi.write_accept_edge != rise_edge + 2) begin
      note_error($sformatf("accesses offered for edge %0d after the control reset were accepted at %0d and %0d",
                           rise_edge + 2, u_axi.read_accept_edge, u_axi.write_accept_edge));
    end
    if (!ready_after_control_reset_seen) begin
      note_error("the first ctl_clk edge after the control reset was not checked");
    end
    check_register_reset_values();

    // The two started bins drain, the third waits for ENABLE
    wait_beams(2 * BEATS);
    wait_cycles(3000);
    if (beam_next != 2 * BEATS || beam_valid !== 1'b0) begin
      note_error("a bin left the beam output before ENABLE was set again");
    end
    check_status(32'h0, 32'h1, "with ENABLE low after the control reset");
    check_bin_count(2);

    // Reprogram and go on with the rest of the case
    program_registers();
    play(bin_last_beat[2] + 1);
    check_case_end();
  endtask

  // ==========================================================================
  // Run: control_release
  // ==========================================================================

  // Release the control reset with a read and a write raised for the first
  // cycle after it ends. With late_phase low, m is a ctl_clk edge, the
  // accesses are raised just after it and the readies rise at m + 2, so
  // both are taken at m + 4. With late_phase high, m + 1 is a ctl_clk edge,
  // the accesses are raised just after it and the readies rise at m + 3, so
  // both are taken at m + 5.
  task automatic release_control_with_access(input bit late_phase);
    longint high_edge;
    longint want_edge;

    u_axi.ctl_edge();
    if (late_phase) begin
      wait_cycles(1);
    end
    ready_after_control_reset_seen = 1'b0;
    drive_control_reset(1'b1, high_edge);
    while (u_axi.current_edge < high_edge + (late_phase ? 1 : 0)) begin
      u_axi.next_ctl_edge();
    end
    want_edge = high_edge + (late_phase ? 5 : 4);

    fork
      axi_read_check(REG_CTRL, 32'h0);
      axi_write(REG_BIN_STEP, 32'h0000_0ABC);
    join
    if (u_axi.read_accept_edge != want_edge || u_axi.write_accept_edge != want_edge) begin
      note_error($sformatf("accesses raised after edge %0d, the control reset released at %0d, were accepted at %0d and %0d, expected %0d",
                           want_edge - 4, high_edge, u_axi.read_accept_edge, u_axi.write_accept_edge, want_edge));
    end
    if (!ready_after_control_reset_seen) begin
      note_error("the first ctl_clk edge after the control reset was not checked");
    end
    $display("INFO: control reset released at edge %0d, read and write raised after edge %0d and accepted at %0d",
             high_edge, want_edge - 4, u_axi.read_accept_edge);
    axi_read_check(REG_BIN_STEP, 32'h0000_0ABC);
  endtask

  // Control reset alone while element beats wait at the port and a bin
  // drains, then the case's registers again
  task automatic control_reset_in_traffic(input int beams_before, input bit late_phase);
    longint low_edge;

    wait_beams(beams_before);
    while (beam_valid !== 1'b1) begin
      @(negedge clk);
    end
    if (u_source.idle()) begin
      note_error("no element beat was waiting when the control reset started");
    end
    drive_control_reset(1'b0, low_edge);
    $display("INFO: control reset sampled at edge %0d with %0d element beat(s) waiting and beam beat %0d of %0d due",
             low_edge, u_source.pending(), beam_next, beam_expected);
    wait_cycles(40);
    release_control_with_access(late_phase);
    program_registers();
  endtask

  task automatic run_control_release();
    watchdog_cycles = 100000;
    start_up();
    load_case("sustained");
    play();
    control_reset_in_traffic(BEATS / 4, 1'b0);
    control_reset_in_traffic(2 * BEATS + BEATS / 4, 1'b1);
    check_case_end();
  endtask

  // ==========================================================================
  // Run: header_errors
  // ==========================================================================

  // Each group of header errors or orphans is checked in STATUS on its own
  task automatic run_header_errors();
    int          first = 0;
    int          groups = 0;
    logic [2:1]  flags;
    bit          strobe_tried = 1'b0;

    watchdog_cycles = 100000;
    start_up();
    load_case("header_errors");
    for (int n = 0; n < element_count; n++) begin
      if (beat_flags[n] != 0 && (n + 1 == element_count || beat_flags[n + 1] == 0)) begin
        flags = 0;
        for (int k = first; k <= n; k++) begin
          flags |= beat_flags[k];
        end
        play(first, n + 1);
        wait_source_idle();
        wait_cycles(8);
        check_status({29'd0, flags, 1'b0}, ERROR_FLAGS, $sformatf("after element beat %0d", n));

        // Clearing takes the strobe of byte 0
        if (!strobe_tried) begin
          axi_write(REG_STATUS, ERROR_FLAGS, OKAY, 4'b1110);
          check_status({29'd0, flags, 1'b0}, ERROR_FLAGS, "after a clear without the byte 0 strobe");
          strobe_tried = 1'b1;
        end
        clear_flags();
        check_status(32'h0, ERROR_FLAGS, "after clearing the flags");
        first = n + 1;
        groups++;
      end
    end
    play(first);
    wait_drained();
    check_bin_count(case_bins);
    check_status(32'h0, ERROR_FLAGS, "at the end");
    $display("INFO: %0d groups of loader errors checked", groups);

    // The W1C clears leave DISCARD_COUNT, which holds the model's counts
    axi_read_check(REG_DISCARD_COUNT, model_discard_count(case_name));
    if (case_flags == 0 || groups < 4) begin
      note_error("the header_errors case has fewer error groups than expected");
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    watchdog_cycles = 100000;
    start_up();
    load_case("sustained");
    play();

    // Beam output stalled far longer than a bin in the first drain
    wait_beams(100);
    u_sink.hold = 1'b1;
    wait_cycles(7000);
    u_sink.hold = 1'b0;

    // Element input stalled within the fourth bin
    while (u_source.sent < bin_header_beat[3] + 300) begin
      @(negedge clk);
    end
    u_source.hold = 1'b1;
    wait_cycles(5000);
    u_source.hold = 1'b0;

    // Random ready and gaps to the end
    u_sink.stall_percent = 60;
    u_source.gap_percent = 40;
    check_case_end();
    $display("INFO: beam output stalled in %0d cycles with beam_valid high", u_sink.stalled_cycles);
  endtask

  // ==========================================================================
  // Runs: corners and bin_edges
  // ==========================================================================

  task automatic play_cases(input string names[$]);
    int total = 0;

    foreach (names[i]) begin
      load_case(names[i]);
      beam_next = 0;
      beam_expected = 0;
      play();
      check_case_end(total);
      total += case_bins;
    end
  endtask

  task automatic run_corners();
    watchdog_cycles = 150000;
    start_up();
    play_cases('{"full_scale", "single_tone", "point_target", "high_exponents"});
  endtask

  task automatic run_bin_edges();
    watchdog_cycles = 100000;
    start_up();
    play_cases('{"edge_bins", "extreme_coefficients"});
  endtask

  // ==========================================================================
  // Run: table_writes
  // ==========================================================================

  // Same-value sine writes while a bin runs, checked against its beams
  // Whether each one met a running bin is judged when that bin ends.
  task automatic sine_writes_in_bin(input int words, input int spacing);
    logic [15:0] address;
    window_t     window;

    for (int i = 0; i < words; i++) begin
      address = SINE_BASE + 16'(4 * ((i * 53 + 7) % TABLE_WORDS));
      axi_write(address, value_before(address, u_source.sent));
      window.accept_edge = u_axi.write_accept_edge;
      window.response_edge = u_axi.write_response_edge;
      running_writes.push_back(window);
      wait_cycles(spacing);
    end
  endtask

  task automatic run_table_writes();
    int          spare_bin;
    logic [15:0] address;
    logic [31:0] status;

    watchdog_cycles = 120000;
    start_up();
    load_case("updates");
    spare_bin = (case_bin(0) + 16) % 32;
    fork
      play(0, -1, 1'b1, write_beat(write_count - 1));
      begin

        // First bin running: sine writes and a spare bin's kernel
        while (u_source.sent <= bin_last_beat[0]) begin
          @(negedge clk);
        end
        wait_cycles(600);
        sine_writes_in_bin(6, 170);
        for (int w = 0; w < 64; w++) begin
          address = kernel_address(spare_bin, w / 32, w % 32) + 16'(4 * (w % 2));
          axi_write(address, 32'h5A00_0000 | 32'(w * 1031));
        end

        // Last bin running, after every write of the case, with STATUS
        // read until its first beam
        wait_beams(BEATS * (case_bins - 1));
        fork
          begin
            wait_cycles(300);
            sine_writes_in_bin(6, 200);
          end
          while (beam_next == BEATS * (case_bins - 1)) begin
            read_status(status);
            wait_cycles(97);
          end
        join
      end
    join
    check_case_end();
    for (int w = 0; w < 64; w++) begin
      address = kernel_address(spare_bin, w / 32, w % 32) + 16'(4 * (w % 2));
      axi_read_check(address, 32'h5A00_0000 | 32'(w * 1031));
    end
    if (running_writes_seen != running_writes.size()) begin
      note_error($sformatf("%0d of %0d sine writes meant for a running bin met one",
                           running_writes_seen, running_writes.size()));
    end
  endtask

  // ==========================================================================
  // Run: late_last
  // ==========================================================================

  // The last beat of each bin is held so that its P1 starts later than in
  // steady state by a set lateness, against the previous bin's P4. The first
  // bin pair measures the steady-state period, the second the time from
  // the last beat to the start of P1.
  task automatic run_late_last();
    int     lateness[$] = '{40, 50, 60, 70, 85, 100, 120, 145, 175, 210, 260, 330, 420};
    int     total = 0;
    int     step = 0;
    longint period = 0;
    longint start_delay = 0;
    longint released = 0;
    longint p1_start[$];
    bit     have_start = 1'b0;

    watchdog_cycles = 160000;
    start_up();
    repeat (3) begin
      load_case("sustained");
      beam_next = 0;
      beam_expected = 0;
      play(0, bin_last_beat[0] + 1);
      for (int k = 1; k < case_bins; k++) begin
        play(bin_last_beat[k - 1] + 1, bin_last_beat[k]);
        if (!have_start) begin
          wait_p1_started(k - 1);
          p1_start.push_back(edge_count);
        end
        have_start = 1'b0;

        // Hold the last beat
        if (step == 1) begin
          wait_cycles(period + 600 - (edge_count - p1_start[$]));
        end else if (step > 1) begin
          wait_cycles(period - start_delay + lateness[(step - 2) % lateness.size()] -
                      (edge_count - p1_start[$]));
        end
        play(bin_last_beat[k], bin_last_beat[k] + 1);
        wait_source_idle();
        released = edge_count;

        // Measure the period and the start delay
        if (step < 2) begin
          wait_p1_started(k);
          p1_start.push_back(edge_count);
          have_start = 1'b1;
          if (step == 0) begin
            period = p1_start[$] - p1_start[$ - 1];
          end else begin
            start_delay = p1_start[$] - released;
          end
        end
        step++;
      end
      if (!have_start) begin
        wait_p1_started(case_bins - 1);
        p1_start.push_back(edge_count);
      end
      have_start = 1'b0;
      check_case_end(total);
      total += case_bins;
    end
    $display("INFO: P1 to P1 in steady state %0d cycles, last beat to P1 %0d cycles", period, start_delay);
    for (int i = 1; i < p1_start.size(); i++) begin
      if (i % case_bins != 0) begin
        $display("INFO: P1 started %0d cycles after the previous one, %0d later than in steady state",
                 p1_start[i] - p1_start[i-1], p1_start[i] - p1_start[i-1] - period);
      end
    end
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    longint      low_edge;
    longint      high_edge;
    longint      rise_edge;
    int          resets_before;
    logic [31:0] data;
    logic [1:0]  response;
    logic [15:0] axis[$] = '{16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030,
                             16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050};
    logic [15:0] unmapped[$] = '{16'h001C, 16'h0034, 16'h003C, 16'h0054, 16'h0060,
                                 16'h0FFC, 16'h1400, 16'h2000, 16'h7FFC, 16'hC000, 16'hFFFC};

    watchdog_cycles = 60000;
    start_up();
    u_axi.response_stall_percent = 40;

    // Read-only registers and unlisted bits
    axi_write(REG_ID, 32'hFFFF_FFFF);
    axi_read_check(REG_ID, ID_VALUE);
    axi_write(REG_CTRL, 32'hFFFF_FFFE);
    axi_read_check(REG_CTRL, 32'h0);
    axi_write(REG_BIN_BASE, 32'hFFFF_FFFF);
    axi_read_check(REG_BIN_BASE, 32'h0000_FFFF);
    axi_write(REG_BIN_STEP, 32'h1234_5678);
    axi_read_check(REG_BIN_STEP, 32'h0000_5678);
    axi_write(REG_BIN_COUNT, 32'hFFFF_FFFF);
    axi_read_check(REG_BIN_COUNT, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(32'h0, 32'hFFFF_FFFF, "after writing ones to it while idle");
    foreach (axis[i]) begin
      axi_write(axis[i], 32'hA5C3_0F00 ^ 32'(i));
    end
    foreach (axis[i]) begin
      axi_read_check(axis[i], 32'hA5C3_0F00 ^ 32'(i));
    end

    // Byte strobes
    axi_write(axis[0], 32'h1122_3344, OKAY, 4'b0101);
    axi_read_check(axis[0], 32'hA522_0F44);
    axi_write(axis[9], 32'hFFFF_FFFF, OKAY, 4'b0000);
    axi_read_check(axis[9], 32'hA5C3_0F09);
    axi_write(REG_BIN_BASE, 32'h0000_0000, OKAY, 4'b0010);
    axi_read_check(REG_BIN_BASE, 32'h0000_00FF);
    axi_write(REG_CTRL, 32'h0000_0001, OKAY, 4'b1110);
    axi_read_check(REG_CTRL, 32'h0);

    // Address bits 1:0 are ignored
    axi_write(REG_BIN_STEP + 16'd3, 32'h0000_4321);
    axi_read_check(REG_BIN_STEP + 16'd2, 32'h0000_4321);

    // DISCARD_COUNT takes no written value
    axi_write(REG_DISCARD_COUNT, 32'hFFFF_FFFF);
    axi_read_check(REG_DISCARD_COUNT, 32'h0);

    // Addresses outside the map, with no effect
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, DECERR);
      axi_read_check(unmapped[i], 32'h0, DECERR);
    end
    axi_read_check(REG_BIN_STEP, 32'h0000_4321);
    axi_read_check(axis[4], 32'hA5C3_0F04);
    axi_read_check(axis[5], 32'hA5C3_0F05);

    // The sine table is write-only
    axi_write(SINE_BASE + 16'h10, 32'h0000_0000);
    axi_read_check(SINE_BASE + 16'h10, 32'h0, SLVERR);
    axi_read_check(SINE_BASE + 16'h3FC, 32'h0, SLVERR);

    // Kernel halves, strobes ignored
    axi_write(kernel_address(31, 1, 31), 32'hDEAD_BEEF);
    axi_write(kernel_address(31, 1, 31) + 16'd4, 32'h0BAD_F00D, OKAY, 4'b0001);
    axi_write(kernel_address(0, 0, 0), 32'h1357_9BDF);
    axi_write(kernel_address(0, 0, 0) + 16'd4, 32'h2468_ACE0);
    axi_read_check(kernel_address(31, 1, 31), 32'hDEAD_BEEF);
    axi_read_check(kernel_address(31, 1, 31) + 16'd4, 32'h0BAD_F00D);
    axi_read_check(kernel_address(0, 0, 0), 32'h1357_9BDF);
    axi_read_check(kernel_address(0, 0, 0) + 16'd6, 32'h2468_ACE0);

    // A read and a write of one register at the same edge
    u_axi.response_stall_percent = 0;
    u_axi.ctl_edge();
    fork
      axi_read_check(REG_BIN_STEP, 32'h0000_4321);
      axi_write(REG_BIN_STEP, 32'h0000_0777);
    join
    if (u_axi.read_accept_edge != u_axi.write_accept_edge) begin
      note_error("the read and the write of BIN_STEP were not accepted at one edge");
    end
    axi_read_check(REG_BIN_STEP, 32'h0000_0777);

    // Flags from an orphan, then two headers in a row
    u_source.push(1'b0, 64'h0);
    u_source.push(1'b1, {32'd0, 16'd100, 11'd0, 5'd3});
    u_source.push(1'b1, {32'd0, 16'd200, 11'd0, 5'd4});
    wait_source_idle();
    wait_cycles(8);
    check_status(32'h6, ERROR_FLAGS, "after an orphan and two headers");
    axi_write(REG_STATUS, 32'h0000_0002, OKAY, 4'b0001);
    check_status(32'h4, ERROR_FLAGS, "after clearing HEADER_ERROR alone");

    // A core reset alone keeps the registers and flags. Its pin is sampled
    // low one edge after a sine write's handshake, so the write is already
    // in the core and must end with SLVERR there.
    fork
      axi_write(SINE_BASE + 16'h0044, 32'h1234_5678, SLVERR);
      begin
        do begin
          @(negedge clk);
        end while (!(ctl_phase === 1'b1 && axi_awvalid && axi_awready === 1'b1 &&
                     axi_wvalid && axi_wready === 1'b1));
        drive_core_reset(1'b0, low_edge);
      end
    join
    if (u_axi.write_accept_edge + 1 != low_edge) begin
      note_error($sformatf("sine write accepted at edge %0d, not just before the core reset sampled at %0d",
                           u_axi.write_accept_edge, low_edge));
    end
    wait_cycles(12);
    check_status(32'h0000_000C, 32'h0000_1F0F, "in a core reset");
    check_bin_count(0);
    drive_core_reset(1'b1, high_edge);
    wait_cycles(4);
    axi_read_check(REG_BIN_STEP, 32'h0000_0777);
    axi_read_check(REG_BIN_BASE, 32'h0000_00FF);
    axi_read_check(kernel_address(31, 1, 31), 32'hDEAD_BEEF);
    check_status(32'h0000_0004, 32'h0000_1F0F, "after a core reset");

    // Core reset in test_mode
    // test_mode changes only after both pins have been high for some
    // cycles, so that the bypass switches between equal levels.
    wait_cycles(1);
    test_mode = 1'b1;
    wait_cycles(4);
    resets_before = core_resets_ended;
    drive_core_reset(1'b0, low_edge);
    wait_cycles(2);
    check_status(32'h0000_000C, 32'h0000_1F0F, "in a core reset in test_mode");
    drive_core_reset(1'b1, high_edge);
    wait_cycles(4);
    test_mode = 1'b0;
    if (core_resets_ended != resets_before + 1) begin
      note_error("the first cycle after the core reset in test_mode was not checked");
    end
    wait_cycles(4);
    axi_read_check(REG_BIN_STEP, 32'h0000_0777);

    // Control reset in test_mode
    // Through the bypass the pin clears the control registers at once.
    wait_cycles(1);
    test_mode = 1'b1;
    wait_cycles(4);
    axi_rst_n = 1'b0;
    wait_cycles(4);
    axi_rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    axi_read_check(REG_BIN_STEP, 32'h0);

    // Both resets together hold the divider. The readies rise at m + 3,
    // so the first read is taken at m + 5.
    wait_cycles(1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(10);
    ready_after_control_reset_seen = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    high_edge = edge_count + 1;
    wait_ready_rise(high_edge, rise_edge);
    axi_read_check(REG_BIN_BASE, 32'h0);
    if (u_axi.read_accept_edge != high_edge + 5) begin
      note_error($sformatf("first read after both resets accepted at edge %0d, expected %0d",
                           u_axi.read_accept_edge, high_edge + 5));
    end
    if (!ready_after_control_reset_seen) begin
      note_error("the first ctl_clk edge after both resets was not checked");
    end
    foreach (axis[i]) begin
      axi_read_check(axis[i], 32'h0);
    end
    axi_read_check(REG_BIN_BASE, 32'h0);
    axi_read_check(REG_BIN_STEP, 32'h0);
    check_status(32'h0, 32'h0000_1F0F, "after both resets");
    axi_read_check(kernel_address(0, 0, 0), 32'h1357_9BDF);

    // Bins in test_mode
    // Each lane bypasses its own synchronizer too, and only the beams show
    // that the lanes leave their reset together with the top.
    wait_cycles(1);
    test_mode = 1'b1;
    wait_cycles(4);
    resets_before = core_resets_ended;
    drive_core_reset(1'b0, low_edge);
    wait_cycles(2);
    drive_core_reset(1'b1, high_edge);
    wait_cycles(4);
    if (core_resets_ended != resets_before + 1) begin
      note_error("the first cycle after the core reset before the bins in test_mode was not checked");
    end

    load_case("single_tone");
    play();
    check_case_end();
    wait_cycles(4);
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  bit          toggling = 1'b0;

  // STATUS reads and ENABLE turned off and on while bins run
  task automatic disturb();
    logic [31:0] status;

    while (toggling) begin
      read_status(status);
      if (u_axi.random_below(6) == 0) begin
        axi_write(REG_CTRL, 32'h0);
        wait_cycles(u_axi.random_below(3000));
        axi_write(REG_CTRL, 32'h1);
      end
      wait_cycles(u_axi.random_below(500));
    end
  endtask

  task automatic run_random();
    string names[$];
    int    total = 0;

    names = (seed % 2) ? '{"single_tone", "full_scale"} : '{"extreme_coefficients", "updates"};
    watchdog_cycles = 200000;
    start_up();
    u_axi.response_stall_percent = 5 + u_axi.random_below(40);
    u_source.gap_percent = 5 + u_source.random_below(40);
    u_sink.stall_percent = 5 + u_sink.random_below(50);
    $display("INFO: element gaps %0d%%, beam stalls %0d%%, AXI response stalls %0d%%",
             u_source.gap_percent, u_sink.stall_percent, u_axi.response_stall_percent);
    foreach (names[i]) begin
      load_case(names[i]);
      beam_next = 0;
      beam_expected = 0;
      play(0, 1);
      toggling = 1'b1;
      fork
        disturb();
        begin
          play(1);
          wait_drained();
          toggling = 1'b0;
        end
      join
      check_case_end(total);
      total += case_bins;
    end
  endtask

  // ==========================================================================
  // Run: discard_counts
  // ==========================================================================

  // DISCARD_COUNT at the end of each case played from cleared fields, as
  // model/onehunga_model.py gives it (discard_count of element_loader over
  // the case's elements.hex)
  function automatic logic [31:0] model_discard_count(input string name);
    case (name)
      "header_errors": return 32'h0005_0003;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] fields_with(input int kind, input int count, input int other);
    return (kind == HEADER_DISCARD) ? discard_value(count, other) : discard_value(other, count);
  endfunction

  function automatic string kind_text(input int kind);
    return (kind == HEADER_DISCARD) ? "header discards" : "orphan drops";
  endfunction

  // A stream of one kind of event, one beat per cycle where elem_ready
  // allows, read until it nearly ends and then cleared at an edge that
  // records events of it. The stream starts with the other field at other,
  // its own at 0 and no bin open.
  task automatic stream_reads_and_clear(input int kind, input logic [3:0] strobe, input int other,
                                        inout int edge_reads, output int final_count);
    logic [31:0] value;
    longint      start_edge;
    longint      read_edge;
    longint      clear_edge_number;
    int          want;
    int          reads = 0;

    start_edge = edge_count + 1;
    if (kind == ORPHAN_DROP) begin
      push_orphans(600);
    end else begin
      push_headers(601);
    end

    // A read at edge A holds the events that transferred up to A - 2. Those
    // of A - 1 and A are recorded at A + 2, after the read.
    while (u_source.pending() > 150) begin
      read_discards(value);
      read_edge = u_axi.read_accept_edge;
      want = losses_between(kind, start_edge, read_edge - 2);
      if (value !== fields_with(kind, want, other)) begin
        note_error($sformatf("DISCARD_COUNT 0x%08h in a stream of %s, read at edge %0d, expected %0d",
                             value, kind_text(kind), read_edge, want));
      end
      if (losses_between(kind, read_edge - 3, read_edge - 2) != 0 &&
          losses_between(kind, read_edge - 1, read_edge) != 0) begin
        edge_reads++;
      end
      reads++;
    end

    // The clear acts on the value before its edge, and the field then
    // holds the events recorded at that edge
    clear_with_read(strobe, value, clear_edge_number);
    want = losses_between(kind, clear_edge_number - 3, clear_edge_number - 2);
    if (value !== fields_with(kind, want, other)) begin
      note_error($sformatf("DISCARD_COUNT 0x%08h read at the clearing edge %0d, expected the %0d %s recorded there",
                           value, clear_edge_number, want, kind_text(kind)));
    end
    if (want == 0) begin
      note_error($sformatf("no %s recorded at the clearing edge %0d", kind_text(kind), clear_edge_number));
    end
    $display("INFO: %0d reads in a stream of %s, %0d event(s) at the clearing edge %0d",
             reads, kind_text(kind), want, clear_edge_number);

    settle_losses();
    final_count = losses_between(kind, clear_edge_number - 3, edge_count);
    check_discards(kind == HEADER_DISCARD ? final_count : other, kind == ORPHAN_DROP ? final_count : other,
                   "after the stream, counted on from the clear");
  endtask

  task automatic run_discard_counts();
    int          first = 0;
    int          headers = 0;
    int          orphans = 0;
    int          edge_reads = 0;
    logic [31:0] value;

    watchdog_cycles = edge_count + 80000;
    start_up();
    u_axi.response_stall_percent = 0;
    check_discards(0, 0, "after the control reset");

    // The header_errors case, group by group, with the flags left set
    load_case("header_errors");
    beam_next = 0;
    beam_expected = 0;
    for (int n = 0; n < element_count; n++) begin
      if (beat_flags[n] != 0 && (n + 1 == element_count || beat_flags[n + 1] == 0)) begin
        for (int k = first; k <= n; k++) begin
          headers += int'(beat_flags[k][HEADER_ERROR]);
          orphans += int'(beat_flags[k][ORPHAN_ERROR]);
        end
        play(first, n + 1);
        settle_losses();
        check_discards(headers, orphans, $sformatf("after element beat %0d", n));
        first = n + 1;
      end
    end
    play(first);
    check_case_end();
    check_discards(headers, orphans, "at the end of case header_errors");
    $display("INFO: case header_errors: %0d header discards and %0d orphan drops", headers, orphans);

    // The counts of the case as the model holds them, and a STATUS clear
    // of both flags that leaves them as they are
    if (discard_value(headers, orphans) !== model_discard_count(case_name)) begin
      note_error($sformatf("case %s: the loader rules give DISCARD_COUNT 0x%08h, the model 0x%08h",
                           case_name, discard_value(headers, orphans), model_discard_count(case_name)));
    end
    axi_read_check(REG_DISCARD_COUNT, model_discard_count(case_name));
    axi_write(REG_STATUS, ERROR_FLAGS);
    check_status(32'h0, ERROR_FLAGS, "after clearing the flags at the end of case header_errors");
    check_discards(headers, orphans, "after a STATUS write that cleared both flags");

    // Byte strobes, with the write data ignored
    clear_discards(4'b0001, 32'hFFFF_FFFF);
    check_discards(0, orphans, "after a write with the byte 0 strobe");
    load_fields(9, 7);
    clear_discards(4'b0010, 32'h0000_0000);
    check_discards(0, 7, "after a write with the byte 1 strobe");
    load_fields(9, 7);
    clear_discards(4'b0100, 32'h1234_5678);
    check_discards(9, 0, "after a write with the byte 2 strobe");
    load_fields(9, 7);
    clear_discards(4'b1000, 32'hFFFF_FFFF);
    check_discards(9, 0, "after a write with the byte 3 strobe");
    load_fields(9, 7);
    clear_discards(4'b0000, 32'hFFFF_FFFF);
    check_discards(9, 7, "after a write with no strobe");

    // Every one of the 16 strobe patterns from both fields non-zero: a
    // strobe on byte 0 or 1 clears HEADER_DISCARDS, one on byte 2 or 3
    // clears ORPHAN_DROPS, whatever the data
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [3:0] s;
      s = 4'(strobe);
      load_fields(5 + strobe, 21 - strobe);
      clear_discards(s, 32'h0101_0101 * 32'(strobe) ^ 32'hA5A5_5A5A);
      check_discards((|s[1:0]) ? 0 : 5 + strobe, (|s[3:2]) ? 0 : 21 - strobe,
                     $sformatf("after a write with strobes %04b", s));
      check_status(32'h6, ERROR_FLAGS, $sformatf("after a DISCARD_COUNT write with strobes %04b", s));
    end
    load_fields(9, 7);
    clear_discards(4'b0011, 32'h0001_0001);
    check_discards(0, 7, "after a write with the byte 0 and 1 strobes");
    clear_discards(4'b1100, 32'hFFFF_FFFF, REG_DISCARD_COUNT + 16'd3);
    check_discards(0, 0, "after a write to 0x001B");
    load_fields(2, 3);
    read_discards(value, REG_DISCARD_COUNT + 16'd2);
    if (value !== discard_value(2, 3)) begin
      note_error($sformatf("DISCARD_COUNT read at 0x001A gave 0x%08h, expected 0x%08h", value, discard_value(2, 3)));
    end

    // Streams of each kind, with reads and a clear at the edges of events
    clear_discards(4'hF);
    stream_reads_and_clear(ORPHAN_DROP, 4'b0100, 0, edge_reads, orphans);
    stream_reads_and_clear(HEADER_DISCARD, 4'b0001, orphans, edge_reads, headers);
    close_bin();
    check_discards(headers, orphans, "after closing the bin with a core reset");
    if (edge_reads == 0) begin
      note_error("no read met events recorded at its handshake edge and at the next one");
    end
    report_double_records("discard_counts");
    check_status(32'h6, ERROR_FLAGS, "at the end");
  endtask

  // ==========================================================================
  // Run: discard_resets
  // ==========================================================================

  // Core reset alone in a stream of one kind of event. The pin is sampled
  // low at edge n, with n + 1 a ctl_clk edge or not, and high at edge m,
  // a ctl_clk edge or one before one (late_release).
  // Core resets alone in event streams, of even [0] and odd [1] length in
  // clk cycles from the edge that samples the pin low to the one that
  // samples it high
  int core_reset_lengths [2] = '{0, 0};

  task automatic core_reset_in_stream(input int kind, input bit next_is_ctl, input bit clear_in_reset,
                                      input bit late_release);
    longint      start_edge;
    longint      low_edge;
    longint      high_edge;
    longint      clear_edge_number;
    logic [31:0] value;
    int          sent_first;
    int          kept;
    int          other;
    int          after;
    int          want;

    load_fields(3, 4);
    other = (kind == HEADER_DISCARD) ? 4 : 3;
    kept = (kind == HEADER_DISCARD) ? 3 : 4;
    sent_first = u_source.sent;
    start_edge = edge_count + 1;
    if (kind == ORPHAN_DROP) begin
      push_orphans(300);
    end else begin
      push_headers(300);
    end
    while (u_source.sent < sent_first + 120) begin
      @(negedge clk);
    end
    do begin
      @(negedge clk);
    end while ((ctl_phase === 1'b1) != next_is_ctl);
    drive_core_reset(1'b0, low_edge);
    wait_cycles(12);

    // Events up to edge n + 1 are kept, so a beat at n - 1 counts only when
    // n + 1 is a ctl_clk edge, and beats at n and n + 1 never count
    if (is_ctl_edge(low_edge + 1) != next_is_ctl) begin
      note_error("the core reset was not placed at the ctl_clk phase meant");
    end
    if (losses_between(kind, next_is_ctl ? low_edge - 1 : low_edge, next_is_ctl ? low_edge - 1 : low_edge) == 0) begin
      note_error($sformatf("no event at edge %0d, next to the core reset sampled at %0d",
                           next_is_ctl ? low_edge - 1 : low_edge, low_edge));
    end
    kept += losses_between(kind, start_edge, low_edge - 2);
    if (next_is_ctl) begin
      kept += losses_between(kind, low_edge - 1, low_edge - 1);
    end
    check_discards(kind == HEADER_DISCARD ? kept : other, kind == ORPHAN_DROP ? kept : other,
                   $sformatf("in the core reset sampled at edge %0d", low_edge));
    if (clear_in_reset) begin
      clear_discards(kind == HEADER_DISCARD ? 4'b0010 : 4'b1000);
      kept = 0;
      check_discards(kind == HEADER_DISCARD ? 0 : other, kind == ORPHAN_DROP ? 0 : other,
                     "after a clear in the core reset");
    end

    u_axi.ctl_edge();
    if (late_release) begin
      wait_cycles(1);
    end
    drive_core_reset(1'b1, high_edge);
    if ((high_edge - low_edge) % 2 == 1) begin
      core_reset_lengths[1]++;
    end else begin
      core_reset_lengths[0]++;
    end
    if (!late_release) begin

      // A write with no strobe in the first cycle after the reset, taken at
      // m + 2, and a read taken at m + 4, the last edge before a beat of
      // the first cycle after the reset can be recorded
      while (u_axi.current_edge < high_edge) begin
        u_axi.next_ctl_edge();
      end
      clear_with_read(4'b0000, value, clear_edge_number);
      if (u_axi.write_accept_edge != high_edge + 2 || u_axi.read_accept_edge != high_edge + 4) begin
        note_error($sformatf("write and read after the core reset released at edge %0d accepted at %0d and %0d, expected %0d and %0d",
                             high_edge, u_axi.write_accept_edge, u_axi.read_accept_edge, high_edge + 2, high_edge + 4));
      end
      if (value !== fields_with(kind, kept, other)) begin
        note_error($sformatf("DISCARD_COUNT 0x%08h read at edge %0d after the core reset released at %0d, expected 0x%08h",
                             value, u_axi.read_accept_edge, high_edge, fields_with(kind, kept, other)));
      end
    end else begin

      // A clearing write in the first cycle after the reset, taken at m + 3,
      // clears at m + 5, where the beats of m + 2 and m + 3 are both
      // recorded. A read is taken at that edge.
      while (u_axi.current_edge < high_edge + 1) begin
        u_axi.next_ctl_edge();
      end
      clear_with_read(kind == HEADER_DISCARD ? 4'b0001 : 4'b0100, value, clear_edge_number);
      want = losses_between(kind, high_edge + 2, high_edge + 3);
      if (u_axi.write_accept_edge != high_edge + 3 || clear_edge_number != high_edge + 5) begin
        note_error($sformatf("clearing write after the core reset released at edge %0d accepted at %0d and answered at %0d",
                             high_edge, u_axi.write_accept_edge, clear_edge_number));
      end
      if (want != 2) begin
        note_error($sformatf("%0d event(s) at edges %0d and %0d, the first two cycles after the core reset, expected 2",
                             want, high_edge + 2, high_edge + 3));
      end
      if (value !== fields_with(kind, want, other)) begin
        note_error($sformatf("DISCARD_COUNT 0x%08h read at the clearing edge %0d after the core reset, expected %0d %s",
                             value, clear_edge_number, want, kind_text(kind)));
      end
      kept = 0;
    end
    if (first_element_edge_after(high_edge) != high_edge + 2) begin
      note_error($sformatf("first element beat after the core reset taken at edge %0d, expected %0d",
                           first_element_edge_after(high_edge), high_edge + 2));
    end

    // Every beat from the first cycle after the reset counts, but for the
    // header that opens a bin, since the reset closed the open one
    settle_losses();
    after = 300 - transfers_between(start_edge, low_edge + 1) - (kind == HEADER_DISCARD ? 1 : 0);
    check_discards(kind == HEADER_DISCARD ? kept + after : other, kind == ORPHAN_DROP ? kept + after : other,
                   $sformatf("after the core reset released at edge %0d", high_edge));
    $display("INFO: core reset at edges %0d to %0d in a stream of %s: %0d counted after it, %0d read at edge %0d",
             low_edge, high_edge, kind_text(kind), after, kept + after, u_axi.read_accept_edge);
    if (kind == HEADER_DISCARD) begin
      close_bin();
    end
  endtask

  // Control reset alone in a stream of one kind of event, released at a
  // ctl_clk edge m or one cycle before one (late_phase)
  task automatic control_reset_in_stream(input int kind, input bit late_phase);
    longint      start_edge;
    longint      low_edge;
    longint      high_edge;
    longint      first_counted;
    longint      clear_edge_number;
    logic [31:0] value;
    int          sent_first;
    int          want;

    load_fields(5, 6);
    sent_first = u_source.sent;
    start_edge = edge_count + 1;
    if (kind == ORPHAN_DROP) begin
      push_orphans(400);
    end else begin
      push_headers(400);
    end
    while (u_source.sent < sent_first + 100) begin
      @(negedge clk);
    end
    drive_control_reset(1'b0, low_edge);
    wait_cycles(30);

    // A read and a clearing write raised for the first cycle after the
    // reset, taken behind the readies
    u_axi.ctl_edge();
    if (late_phase) begin
      wait_cycles(1);
    end
    ready_after_control_reset_seen = 1'b0;
    drive_control_reset(1'b1, high_edge);
    while (u_axi.current_edge < high_edge + (late_phase ? 1 : 0)) begin
      u_axi.next_ctl_edge();
    end
    fork
      read_discards(value);
      clear_discards(4'hF);
    join
    if (u_axi.read_accept_edge != high_edge + (late_phase ? 5 : 4) ||
        u_axi.write_accept_edge != high_edge + (late_phase ? 5 : 4)) begin
      note_error($sformatf("accesses raised after the control reset released at edge %0d were accepted at %0d and %0d",
                           high_edge, u_axi.read_accept_edge, u_axi.write_accept_edge));
    end
    if (!ready_after_control_reset_seen) begin
      note_error("the first ctl_clk edge after the control reset was not checked");
    end

    // Fields cleared, then the events recorded from the first ctl_clk edge
    // at or after m + 2 up to the read, that is those transferred from
    // that edge - 3 to the read's edge - 2
    first_counted = is_ctl_edge(high_edge + 2) ? high_edge + 2 : high_edge + 3;
    want = losses_between(kind, first_counted - 3, u_axi.read_accept_edge - 2);
    if (value !== fields_with(kind, want, 0)) begin
      note_error($sformatf("DISCARD_COUNT 0x%08h read at edge %0d after the control reset released at %0d, expected %0d %s",
                           value, u_axi.read_accept_edge, high_edge, want, kind_text(kind)));
    end
    if (losses_between(kind, low_edge + 2, first_counted - 4) == 0) begin
      note_error("no event was recorded while the control reset was in force");
    end
    $display("INFO: control reset at edges %0d to %0d in a stream of %s: %0d not counted, %0d read at edge %0d",
             low_edge, high_edge, kind_text(kind), losses_between(kind, start_edge, first_counted - 4), want,
             u_axi.read_accept_edge);

    clear_edge_number = u_axi.write_response_edge;
    settle_losses();
    want = losses_between(kind, clear_edge_number - 3, edge_count);
    check_discards(kind == HEADER_DISCARD ? want : 0, kind == ORPHAN_DROP ? want : 0,
                   "after the stream, counted from the clear at the first access");
    if (kind == HEADER_DISCARD) begin
      close_bin();
    end
  endtask

  task automatic run_discard_resets();
    watchdog_cycles = edge_count + 60000;
    start_up();
    u_axi.response_stall_percent = 0;
    check_discards(0, 0, "after the control reset");
    core_reset_in_stream(HEADER_DISCARD, 1'b1, 1'b0, 1'b0);
    core_reset_in_stream(ORPHAN_DROP, 1'b0, 1'b1, 1'b1);
    core_reset_in_stream(ORPHAN_DROP, 1'b0, 1'b0, 1'b0);
    control_reset_in_stream(ORPHAN_DROP, 1'b0);
    control_reset_in_stream(HEADER_DISCARD, 1'b1);
    report_double_records("discard_resets");
    $display("INFO: discard_resets: %0d core resets of even length and %0d of odd length",
             core_reset_lengths[0], core_reset_lengths[1]);
    if (core_reset_lengths[0] == 0 || core_reset_lengths[1] == 0) begin
      note_error("the core resets in event streams did not have both odd and even lengths");
    end
    if (double_records[ORPHAN_DROP] == 0) begin
      note_error("no ctl_clk edge recorded two orphan drops");
    end
  endtask

  // ==========================================================================
  // Run: discard_saturation
  // ==========================================================================

  // Reads while a stream runs, each against the model, until target beats
  // have been sent
  task automatic reads_until_sent(input int target);
    logic [31:0] value;

    while (u_source.sent < target) begin
      if (u_source.sent + 3000 < target) begin
        wait_cycles(3000);
        read_discards(value);
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // One field taken to 0xFFFF by its events and cleared there while a
  // stream of them still runs
  task automatic saturate_field(input int kind, input logic [3:0] strobe, input int other,
                                output int final_count);
    logic [31:0] value;
    longint      low_edge;
    longint      high_edge;
    longint      clear_edge_number;
    int          target;
    int          want;

    if (kind == ORPHAN_DROP) begin

      // 0xFFFE from a stream, then the two orphans of the first two cycles
      // after a core reset, recorded at one edge
      push_orphans(FIELD_MAX - 1);
      reads_until_sent(u_source.sent + u_source.pending());
      settle_losses();
      check_discards(other, FIELD_MAX - 1, "after 65,534 orphan drops");
      drive_core_reset(1'b0, low_edge);
      wait_cycles(4);
      push_orphans(600);
      wait_cycles(4);
      u_axi.ctl_edge();
      wait_cycles(1);
      drive_core_reset(1'b1, high_edge);
      while (u_axi.current_edge < high_edge + 3) begin
        u_axi.next_ctl_edge();
      end
      read_discards(value);
      want = losses_between(kind, high_edge + 2, high_edge + 3);
      if (u_axi.read_accept_edge != high_edge + 5 || want != 2) begin
        note_error($sformatf("read meant for edge %0d accepted at %0d, with %0d orphan drops at edges %0d and %0d",
                             high_edge + 5, u_axi.read_accept_edge, want, high_edge + 2, high_edge + 3));
      end
      if (value !== discard_value(other, FIELD_MAX)) begin
        note_error($sformatf("DISCARD_COUNT 0x%08h after two orphan drops at one edge from 0xFFFE, expected 0x%08h",
                             value, discard_value(other, FIELD_MAX)));
      end
    end else begin

      // One header opens a bin, and every later one discards it
      target = u_source.sent + FIELD_MAX + 41;
      push_headers(FIELD_MAX + 601);
      reads_until_sent(target);
      check_discards(FIELD_MAX, other, "after 65,575 header discards or more");
    end

    // Held at 0xFFFF, also through a write with no strobe
    clear_discards(4'b0000);
    check_discards(kind == HEADER_DISCARD ? FIELD_MAX : other, kind == ORPHAN_DROP ? FIELD_MAX : other,
                   "after a write with no strobe at saturation");
    if (u_source.pending() < 200) begin
      note_error("the stream ended before the clear at saturation");
    end

    clear_with_read(strobe, value, clear_edge_number);
    want = losses_between(kind, clear_edge_number - 3, clear_edge_number - 2);
    if (value !== fields_with(kind, want, other) || want == 0) begin
      note_error($sformatf("DISCARD_COUNT 0x%08h read at the edge %0d that cleared it from 0xFFFF, expected %0d %s",
                           value, clear_edge_number, want, kind_text(kind)));
    end
    settle_losses();
    final_count = losses_between(kind, clear_edge_number - 3, edge_count);
    check_discards(kind == HEADER_DISCARD ? final_count : other, kind == ORPHAN_DROP ? final_count : other,
                   "after the stream, counted on from the clear at 0xFFFF");
    $display("INFO: %s cleared at 0xFFFF at edge %0d with %0d recorded there, %0d at the end",
             kind_text(kind), clear_edge_number, want, final_count);
  endtask

  task automatic run_discard_saturation();
    int orphans;
    int headers;

    watchdog_cycles = edge_count + 300000;
    start_up();
    u_axi.response_stall_percent = 0;
    check_discards(0, 0, "after the control reset");
    saturate_field(ORPHAN_DROP, 4'b1000, 0, orphans);
    saturate_field(HEADER_DISCARD, 4'b0010, orphans, headers);
    close_bin();
    report_double_records("discard_saturation");
  endtask

  // ==========================================================================
  // Run: status_start
  // ==========================================================================

  // String literals of unequal length are padded by some simulators when
  // they meet in a conditional, so the phase is spelled out here.
  function automatic string phase_text(input longint edge_number);
    if (is_ctl_edge(edge_number)) begin
      return "a ctl_clk edge";
    end
    return "no ctl_clk edge";
  endfunction

  // Every write placed before beat 0, the sine table and kernels included
  task automatic program_case();
    for (int i = 0; i < write_count && write_beat(i) == 0; i++) begin
      axi_write(write_address(i), write_data(i));
    end
  endtask

  // Core reset alone of three or four cycles, first sampled high at edge m.
  // m is a ctl_clk edge, or m + 1 is one (late_release). The beats pushed
  // here wait in the reset, so the first one transfers at m + 2.
  task automatic core_reset_before_beats(input bit late_release, input int first, input int end_beat,
                                         output longint high_edge);
    longint low_edge;

    drive_core_reset(1'b0, low_edge);
    if (!late_release) begin
      wait_cycles(1);
    end
    u_axi.ctl_edge();
    if (late_release) begin
      wait_cycles(1);
    end
    play(first, end_beat, 1'b0);
    drive_core_reset(1'b1, high_edge);
    if (high_edge - low_edge < 3 || high_edge - low_edge > 4 || is_ctl_edge(high_edge) == late_release) begin
      note_error($sformatf("core reset pin sampled low at edge %0d and high at %0d, not the timing meant",
                           low_edge, high_edge));
    end
  endtask

  // One bin from a core reset, with STATUS read back to back from lead
  // cycles after its last sample beat until it has drained. A read that
  // shows its bin in P1_BIN must show BUSY while the bin is in flight.
  task automatic status_through_bin(input int k, input bit late_release, input int lead);
    logic [31:0] status;
    logic [4:0]  bin;
    longint      high_edge;
    longint      last_edge;
    longint      first_shown = -1;
    int          reads = 0;
    int          busy_reads = 0;
    int          end_beams;

    bin = case_bin(k);
    beam_next = BEATS * k;
    beam_expected = beam_next;
    end_beams = BEATS * (k + 1);
    core_reset_before_beats(late_release, bin_header_beat[k], bin_last_beat[k] + 1, high_edge);
    wait_source_idle();
    last_edge = element_edges[element_edges.size() - 1];
    if (first_element_edge_after(high_edge) != high_edge + 2) begin
      note_error($sformatf("header after the core reset released at edge %0d taken at edge %0d, expected %0d",
                           high_edge, first_element_edge_after(high_edge), high_edge + 2));
    end

    while (edge_count < last_edge + lead) begin
      @(negedge clk);
    end
    while (beam_next < end_beams) begin
      read_status(status);
      reads++;
      if (status[12:8] !== bin) begin
        continue;
      end
      if (reads == 1) begin
        note_error($sformatf("STATUS 0x%08h already shows P1_BIN %0d in the first read, %0d cycles after the last sample beat",
                             status, bin, u_axi.read_accept_edge - last_edge));
      end
      if (first_shown < 0) begin
        first_shown = u_axi.read_accept_edge;
      end
      if (status[BUSY] === 1'b1) begin
        busy_reads++;
      end else if (beam_next < end_beams) begin
        note_error($sformatf("STATUS 0x%08h with P1_BIN %0d and BUSY 0 while the bin is in flight, AR handshake at edge %0d, %0d cycles after its last sample beat",
                             status, bin, u_axi.read_accept_edge, u_axi.read_accept_edge - last_edge));
      end
    end

    // After the last beat BUSY is 0 and P1_BIN keeps the bin
    read_status(status);
    if (status[12:8] !== bin) begin
      note_error($sformatf("STATUS 0x%08h after bin %0d drained, expected P1_BIN %0d", status, bin, bin));
    end
    if (busy_reads == 0) begin
      note_error($sformatf("no STATUS read showed bin %0d in P1_BIN with BUSY", bin));
    end
    $display("INFO: bin %0d, core reset released at edge %0d (m + 1 %s), last sample beat at edge %0d (%s): reads from %0d cycles after it, P1_BIN first shown %0d cycles after it, %0d reads with BUSY",
             bin, high_edge, phase_text(high_edge + 1), last_edge, phase_text(last_edge), lead,
             first_shown - last_edge, busy_reads);
  endtask

  // Back-to-back reads sample one ctl_clk edge in every stride cycles, so
  // stride / 2 leads, two cycles apart, meet every edge around the start
  // of P1. Both phases of the loader are taken.
  task automatic run_status_start();
    logic [31:0] status;
    longint      first_accept;
    int          stride;

    watchdog_cycles = edge_count + 80000;
    start_up();
    u_axi.response_stall_percent = 0;
    u_sink.stall_percent = 0;
    u_source.gap_percent = 0;
    load_case("sustained");
    program_case();

    read_status(status);
    first_accept = u_axi.read_accept_edge;
    read_status(status);
    stride = int'(u_axi.read_accept_edge - first_accept);
    if (stride < 2 || stride > 16) begin
      finish_fail($sformatf("back-to-back STATUS reads %0d cycles apart", stride));
    end

    // Bin 8 of the case, with focus range 1,000
    for (int late_release = 0; late_release < 2; late_release++) begin
      for (int lead = 0; lead < stride; lead += 2) begin
        status_through_bin(3, late_release[0], 300 + lead);
      end
    end
  endtask

  // ==========================================================================
  // Run: short_resets
  // ==========================================================================

  // Core resets of the shortest legal length, the pin low at edges n and
  // n + 1, at offsets from the last sample beat of the first or the second
  // of two bins, in turn. From the first the reset falls in its P1, and
  // from the second where it passes from P2 to P3. Each one loses both
  // bins. The pair is then played to the end and checked exactly.
  task automatic run_short_resets();
    int     offsets[$] = '{410, 431, 457, 478, 504, 525, 540, 563, 597, 610, 636, 648};
    int     phases [2] = '{0, 0};
    int     reference;
    int     sent_first;
    longint last_edge;
    longint low_edge;
    longint high_edge;

    watchdog_cycles = edge_count + 80000;
    start_up();
    u_axi.response_stall_percent = 0;
    u_sink.stall_percent = 0;
    u_source.gap_percent = 0;
    load_case("sustained");
    program_case();

    foreach (offsets[i]) begin
      beam_next = 0;
      beam_expected = 0;
      sent_first = u_source.sent;
      play(0, bin_last_beat[1] + 1, 1'b0);
      reference = i % 2;
      while (u_source.sent < sent_first + bin_last_beat[reference] + 1) begin
        @(negedge clk);
      end
      last_edge = edge_count;

      // Pin low at n and n + 1, high again at n + 2
      while (edge_count < last_edge + offsets[i] - 2) begin
        @(negedge clk);
      end
      drive_core_reset(1'b0, low_edge);
      u_source.withdraw();
      wait_cycles(1);
      drive_core_reset(1'b1, high_edge);
      if (low_edge != last_edge + offsets[i] || high_edge != low_edge + 2) begin
        note_error($sformatf("core reset pin sampled low at edge %0d and high at %0d, expected %0d and %0d",
                             low_edge, high_edge, last_edge + offsets[i], last_edge + offsets[i] + 2));
      end
      phases[is_ctl_edge(low_edge)]++;
      $display("INFO: core reset pin low at edges %0d and %0d, %0d cycles after the last sample beat of bin %0d, edge n %s",
               low_edge, low_edge + 1, offsets[i], case_bin(reference), phase_text(low_edge));
      lose_bins_in_flight();
    end
    if (phases[0] == 0 || phases[1] == 0) begin
      note_error("the short core resets did not start at both ctl_clk phases");
    end

    // Both bins to the end after the last reset
    beam_next = 0;
    beam_expected = 0;
    play(0, bin_last_beat[1] + 1, 1'b0);
    wait_drained();
    check_bin_count(2);
    check_status(32'h0, 32'h0000_000F, "after the bins that follow the short core resets");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":           run_workload();
      "core_reset":         run_core_reset();
      "control_reset":      run_control_reset();
      "control_release":    run_control_release();
      "header_errors":      run_header_errors();
      "backpressure":       run_backpressure();
      "corners":            run_corners();
      "bin_edges":          run_bin_edges();
      "table_writes":       run_table_writes();
      "late_last":          run_late_last();
      "registers":          run_registers();
      "random":             run_random();
      "discard_counts":     run_discard_counts();
      "discard_resets":     run_discard_resets();
      "discard_saturation": run_discard_saturation();
      "status_start":       run_status_start();
      "short_resets":       run_short_resets();
      "discard": begin
        run_discard_counts();
        run_discard_resets();
        run_discard_saturation();
      end
      default:              finish_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    u_source.random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    u_sink.random_state = 32'h85EB_CA6B ^ (seed * 32'h0303_0303);
    u_axi.random_state = 32'hC2B2_AE35 ^ (seed * 32'h0707_0707);
    $display("RUN: test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);

    // A second test in the same run, which starts with its own resets
    if ($value$plusargs("then=%s", next_test)) begin
      $display("RUN: then test=%s", next_test);
      run_test(next_test);
    end
    $display("INFO: %0d AXI writes, %0d AXI reads, %0d element beats, %0d beam beats",
             u_axi.writes_done, u_axi.reads_done, u_source.sent, u_sink.received);
    finish_pass();
  end

endmodule
