diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 12:26:30.396163603 +0000
+++ b/tb/README.rst	2026-12-22 12:45:15.754594187 +0000
@@ -71,6 +71,7 @@
     build/bench/obj/bench +test=workload +period_ns=6.25
 
 A run is chosen with ``+test=NAME`` and, for the random runs, ``+seed=N``.
+``+then=NAME`` runs a second test after the first, from its own resets.
 ``+cases=DIR`` reads the cases from another folder. The last line of a
 run is ``BENCH PASS`` or ``BENCH FAIL``, and every failure is printed
 before it as a line that starts with ``ERROR:``. A pointer bound that
@@ -152,10 +153,28 @@
 | test=random seed=2   | extreme_coefficients,  | as above, with other draws                           |
 |                      | updates                |                                                      |
 +----------------------+------------------------+------------------------------------------------------+
+| test=discard_counts  | header_errors          | DISCARD_COUNT after each loss group of the case and  |
+|                      |                        | at its end against the model, a STATUS clear that    |
+|                      |                        | leaves it, all 16 byte strobe patterns with any      |
+|                      |                        | data, reads and a clear at the edges of events in    |
+|                      |                        | orphan and header streams                            |
++----------------------+------------------------+------------------------------------------------------+
+| test=discard_resets  | none                   | core reset alone three times, of odd and even        |
+|                      |                        | lengths, and control reset alone twice in event      |
+|                      |                        | streams, at both ``ctl_clk`` phases, with an access  |
+|                      |                        | in the first cycle after each                        |
++----------------------+------------------------+------------------------------------------------------+
+| test=discard_        | none                   | each field taken to 0xFFFF by real events, the last  |
+| saturation           |                        | two orphans at one edge, and cleared there           |
++----------------------+------------------------+------------------------------------------------------+
+| test=discard         | as the three above     | the three DISCARD_COUNT runs in turn                 |
++----------------------+------------------------+------------------------------------------------------+
 
 Sign-off takes twelve runs at most, and the design description lists all
 of them but test=control_release. That run is made with the commands of
-section 2 only.
+section 2 only. With DISCARD_COUNT in the design, sign-off runs
+test=discard behind test=header_errors (``+test=header_errors
++then=discard``), so that the list keeps twelve runs.
 
 The runs that test each reset alone and that give the workload's figures
 are given in the following table, with m the edge at which the reset pin
@@ -234,6 +253,11 @@
 |                      | drained, and high in one that lies between 2,048 cycles      |
 |                      | before a bin's first beam and its last beam                  |
 +----------------------+--------------------------------------------------------------+
+| discard count        | every read of DISCARD_COUNT equal to a model that records    |
+|                      | each header discard and orphan drop at its ``ctl_clk`` edge, |
+|                      | with the clears, reset windows and saturation of the         |
+|                      | interface                                                    |
++----------------------+--------------------------------------------------------------+
 | progress             | a run watchdog, and no 30,000 cycles without a transfer      |
 |                      | while beats or beams are due                                 |
 +----------------------+--------------------------------------------------------------+
@@ -377,6 +401,13 @@
   are two-state and may not reach inside the design. There a read past
   entry 8 is left to the scoreboard, as section 4 states.
 - test=control_release in sign-off, whose list of runs is full.
+- Two header discards recorded at one ``ctl_clk`` edge. The RTL raises
+  ``elem_ready`` in two cycles in a row only in the first two cycles
+  after a core reset, which has closed every bin, so only orphans are
+  recorded two at one edge.
+- DISCARD_COUNT in ``test_mode``, where the reset windows of the interface
+  do not hold. The model checks no read after ``test_mode`` until the
+  next control reset.
 - Sustained power alone. The power check takes the activity of the whole
   of test=workload, 28,773 cycles, and the first element beat is taken
   at edge 13,428, after the start-up and the 1,037 sine, kernel and
diff -ruN a/tb/onehunga_bf_tb.sv b/tb/onehunga_bf_tb.sv
--- a/tb/onehunga_bf_tb.sv	2026-12-22 12:26:30.396854048 +0000
+++ b/tb/onehunga_bf_tb.sv	2026-12-22 12:45:15.753703467 +0000
@@ -24,6 +24,7 @@
   localparam logic [15:0] REG_BIN_COUNT = 16'h000C;
   localparam logic [15:0] REG_BIN_BASE = 16'h0010;
   localparam logic [15:0] REG_BIN_STEP = 16'h0014;
+  localparam logic [15:0] REG_DISCARD_COUNT = 16'h0018;
   localparam logic [15:0] SINE_BASE = 16'h1000;
   localparam logic [15:0] KERNEL_BASE = 16'h8000;
   localparam logic [31:0] ID_VALUE = 32'h4F42_0001;
@@ -49,6 +50,7 @@
   // ==========================================================================
 
   string       test_name = "workload";
+  string       next_test = "";
   string       case_folder = "tests/cases";
   int unsigned seed = 1;
   real         period_ns = 6.25;
@@ -585,6 +587,212 @@
   end
 
   // ==========================================================================
+  // DISCARD_COUNT model
+  // ==========================================================================
+
+  // Loss events of the element input, found from the ports with the loader
+  // rules, and the ctl_clk edge at which each one is recorded
+  localparam int HEADER_DISCARD = 0;
+  localparam int ORPHAN_DROP = 1;
+  localparam int FIELD_MAX = 16'hFFFF;
+
+  typedef struct {
+    int     kind;
+    longint transfer_edge;
+    longint earliest_edge;
+  } loss_t;
+
+  loss_t       losses[$];
+  int          losses_recorded = 0;
+  bit          loss_bin_open = 1'b0;
+  int          loss_samples = 0;
+
+  // Parity of the ctl_clk edge numbers while the divider runs
+  int          ctl_parity = 0;
+
+  // Pin edges of the last core reset
+  longint      core_low_edge = -1;
+  longint      core_high_edge = -1;
+
+  // Field values after the last ctl_clk edge, header discards first. They
+  // are known from the first control reset on, outside test_mode.
+  int          model_fields [2] = '{0, 0};
+  bit          model_known = 1'b0;
+
+  // Clearing write and read of the register, from their handshakes
+  bit          clear_aw_seen = 1'b0;
+  bit          clear_w_seen = 1'b0;
+  bit          clear_is_discard = 1'b0;
+  logic [3:0]  clear_strobe_seen = '0;
+  longint      clear_edge = -1;
+  logic [3:0]  clear_strobe = '0;
+  bit          discard_read_open = 1'b0;
+  bit          discard_read_known = 1'b0;
+  logic [31:0] discard_read_value = '0;
+
+  // ctl_clk edges that recorded two events of one kind
+  int          double_records [2] = '{0, 0};
+  int          discard_reads_checked = 0;
+
+  function automatic bit is_discard_address(input logic [15:0] address);
+    return address[15:2] == REG_DISCARD_COUNT[15:2];
+  endfunction
+
+  function automatic bit in_core_window(input longint edge_number);
+    if (core_low_edge < 0 || edge_number < core_low_edge + 2) begin
+      return 1'b0;
+    end
+    return core_high_edge < core_low_edge || edge_number <= core_high_edge + 3;
+  endfunction
+
+  always @(posedge clk) begin
+    if (core_pin_history[0] && !rst_n) begin
+      core_low_edge <= edge_count + 1;
+    end
+    if (!core_pin_history[0] && rst_n) begin
+      core_high_edge <= edge_count + 1;
+    end
+  end
+
+  always @(negedge clk) begin
+    longint coming;
+    loss_t  loss;
+    int     recorded [2];
+    bit     ignored;
+    bit     clearing;
+
+    coming = edge_count + 1;
+    if (test_mode) begin
+      model_known = 1'b0;
+    end
+
+    // Loader outcome of a transfer at the coming edge
+    if (core_in_reset()) begin
+      loss_bin_open = 1'b0;
+      loss_samples = 0;
+    end else if (elem_valid === 1'b1 && elem_ready === 1'b1) begin
+      loss.kind = -1;
+      if (elem_header === 1'b1) begin
+        if (loss_bin_open) begin
+          loss.kind = HEADER_DISCARD;
+        end
+        loss_bin_open = 1'b1;
+        loss_samples = 0;
+      end else if (!loss_bin_open) begin
+        loss.kind = ORPHAN_DROP;
+      end else begin
+        loss_samples++;
+        if (loss_samples == BEATS) begin
+          loss_bin_open = 1'b0;
+        end
+      end
+      if (loss.kind >= 0) begin
+        loss.transfer_edge = coming;
+        loss.earliest_edge = coming + (core_reset_just_ended() ? 3 : 2);
+        losses.push_back(loss);
+      end
+    end
+
+    if (ctl_phase === 1'b1) begin
+      ctl_parity = int'(coming % 2);
+
+      // Events recorded at the coming ctl_clk edge
+      recorded = '{0, 0};
+      while (losses_recorded < losses.size() && losses[losses_recorded].earliest_edge <= coming) begin
+        recorded[losses[losses_recorded].kind]++;
+        losses_recorded++;
+      end
+
+      if (control_in_reset()) begin
+        model_fields = '{0, 0};
+        model_known = !test_mode;
+        clear_aw_seen = 1'b0;
+        clear_w_seen = 1'b0;
+        clear_edge = -1;
+        discard_read_open = 1'b0;
+      end else begin
+        ignored = in_core_window(coming);
+        for (int kind = 0; kind < 2; kind++) begin
+          clearing = (clear_edge == coming) && (kind == HEADER_DISCARD ? |clear_strobe[1:0] : |clear_strobe[3:2]);
+          if (clearing) begin
+            model_fields[kind] = 0;
+          end
+          if (!ignored) begin
+            model_fields[kind] = (model_fields[kind] + recorded[kind] > FIELD_MAX) ? FIELD_MAX
+                                                                                 : model_fields[kind] + recorded[kind];
+            if (recorded[kind] == 2) begin
+              double_records[kind]++;
+            end
+          end
+        end
+
+        // Write handshakes, the clear acting at the next ctl_clk edge
+        if (axi_awvalid && axi_awready === 1'b1) begin
+          clear_aw_seen = 1'b1;
+          clear_is_discard = is_discard_address(axi_awaddr);
+        end
+        if (axi_wvalid && axi_wready === 1'b1) begin
+          clear_w_seen = 1'b1;
+          clear_strobe_seen = axi_wstrb;
+        end
+        if (clear_aw_seen && clear_w_seen) begin
+          clear_aw_seen = 1'b0;
+          clear_w_seen = 1'b0;
+          if (clear_is_discard) begin
+            clear_edge = coming + 2;
+            clear_strobe = clear_strobe_seen;
+          end
+        end
+
+        // A read returns the fields after its AR handshake edge
+        if (axi_rvalid === 1'b1 && axi_rready && discard_read_open) begin
+          discard_read_open = 1'b0;
+          if (discard_read_known && checks_enabled && axi_rresp === OKAY) begin
+            discard_reads_checked++;
+            if (axi_rdata !== discard_read_value) begin
+              note_error($sformatf("DISCARD_COUNT read 0x%08h, expected 0x%08h from the events and clears up to its AR handshake",
+                                   axi_rdata, discard_read_value));
+            end
+          end
+        end
+        if (axi_arvalid && axi_arready === 1'b1 && is_discard_address(axi_araddr)) begin
+          discard_read_open = 1'b1;
+          discard_read_known = model_known;
+          discard_read_value = {16'(model_fields[ORPHAN_DROP]), 16'(model_fields[HEADER_DISCARD])};
+        end
+      end
+    end
+  end
+
+  // Loss events of one kind that transferred at edges first to last
+  function automatic int losses_between(input int kind, input longint first, input longint last);
+    int count = 0;
+
+    for (int i = losses.size() - 1; i >= 0 && losses[i].transfer_edge >= first; i--) begin
+      if (losses[i].kind == kind && losses[i].transfer_edge <= last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Element transfers of any kind at edges first to last
+  function automatic int transfers_between(input longint first, input longint last);
+    int count = 0;
+
+    foreach (element_edges[i]) begin
+      if (element_edges[i] >= first && element_edges[i] <= last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic bit is_ctl_edge(input longint edge_number);
+    return int'(edge_number % 2) == ctl_parity;
+  endfunction
+
+  // ==========================================================================
   // Case data
   // ==========================================================================
 
@@ -673,7 +881,7 @@
     element_count = size_words[1];
     beam_count = size_words[2];
     case_bins = size_words[3];
-    case_flags = size_words[4][1:0];
+    case_flags = size_words[4][2:1];
     $readmemh({folder, "program.hex"}, program_words, 0, write_count - 1);
     $readmemh({folder, "elements.hex"}, element_words, 0, element_count - 1);
     $readmemh({folder, "beams.hex"}, beam_words, 0, beam_count - 1);
@@ -973,6 +1181,108 @@
   endfunction
 
   // ==========================================================================
+  // DISCARD_COUNT access and loss events
+  // ==========================================================================
+
+  function automatic logic [31:0] discard_value(input int headers, input int orphans);
+    return {16'(orphans), 16'(headers)};
+  endfunction
+
+  // The response rises at the ctl_clk edge after the handshake
+  task automatic read_discards(output logic [31:0] value, input logic [15:0] address = REG_DISCARD_COUNT);
+    axi_read(address, value, OKAY);
+    if (u_axi.read_response_edge != u_axi.read_accept_edge + 2) begin
+      note_error($sformatf("DISCARD_COUNT read accepted at edge %0d answered at %0d, expected %0d",
+                           u_axi.read_accept_edge, u_axi.read_response_edge, u_axi.read_accept_edge + 2));
+    end
+  endtask
+
+  task automatic check_discards(input int headers, input int orphans, input string when);
+    logic [31:0] value;
+
+    read_discards(value);
+    if (value !== discard_value(headers, orphans)) begin
+      note_error($sformatf("DISCARD_COUNT 0x%08h %s, expected %0d orphan drops and %0d header discards",
+                           value, when, orphans, headers));
+    end
+  endtask
+
+  task automatic clear_discards(input logic [3:0] strobe, input logic [31:0] data = 32'hFFFF_FFFF,
+                                input logic [15:0] address = REG_DISCARD_COUNT);
+    axi_write(address, data, OKAY, strobe);
+    if (u_axi.write_response_edge != u_axi.write_accept_edge + 2) begin
+      note_error($sformatf("DISCARD_COUNT write accepted at edge %0d answered at %0d, expected %0d",
+                           u_axi.write_accept_edge, u_axi.write_response_edge, u_axi.write_accept_edge + 2));
+    end
+  endtask
+
+  // A clearing write, and a read accepted at the edge where the clear acts
+  task automatic clear_with_read(input logic [3:0] strobe, output logic [31:0] value, output longint edge_number);
+    u_axi.response_stall_percent = 0;
+    u_axi.ctl_edge();
+    fork
+      clear_discards(strobe, 32'h0000_0000);
+      begin
+        u_axi.next_ctl_edge();
+        read_discards(value);
+      end
+    join
+    edge_number = u_axi.write_response_edge;
+    if (u_axi.read_accept_edge != edge_number) begin
+      note_error($sformatf("read meant for the clearing edge %0d accepted at %0d", edge_number, u_axi.read_accept_edge));
+    end
+  endtask
+
+  function automatic void push_orphans(input int count);
+    for (int i = 0; i < count; i++) begin
+      u_source.push(1'b0, {32'(i), 32'hC0DE_0000 ^ 32'(i)});
+    end
+  endfunction
+
+  function automatic void push_headers(input int count);
+    for (int i = 0; i < count; i++) begin
+      u_source.push(1'b1, {32'hFFFF_0000, 16'(i * 97), 11'h7FF, 5'(i)});
+    end
+  endfunction
+
+  // Every event of the beats sent is recorded by the third edge after the
+  // last transfer, or the fourth for a beat of the first cycle after a
+  // core reset
+  task automatic settle_losses();
+    wait_source_idle();
+    wait_cycles(8);
+  endtask
+
+  // A short core reset, which closes an open bin without counting it
+  task automatic close_bin();
+    longint low_edge;
+    longint high_edge;
+
+    drive_core_reset(1'b0, low_edge);
+    wait_cycles(4);
+    drive_core_reset(1'b1, high_edge);
+    wait_cycles(8);
+  endtask
+
+  // Both fields from 0 with the given counts, no bin open before or after
+  task automatic load_fields(input int headers, input int orphans);
+    clear_discards(4'hF, 32'h0000_0000);
+    push_orphans(orphans);
+    push_headers(headers + 1);
+    settle_losses();
+    close_bin();
+    check_discards(headers, orphans, "after loading both fields");
+  endtask
+
+  // Outside the first cycle after a core reset elem_ready is high only in
+  // ctl_phase cycles, so only orphans taken in that cycle and the next can
+  // be recorded two at one edge
+  function automatic void report_double_records(input string run);
+    $display("INFO: %s: two events at one ctl_clk edge %0d times for header discards, %0d for orphan drops, %0d reads checked",
+             run, double_records[HEADER_DISCARD], double_records[ORPHAN_DROP], discard_reads_checked);
+  endfunction
+
+  // ==========================================================================
   // Element beats and playback
   // ==========================================================================
 
@@ -1598,6 +1908,9 @@
     check_bin_count(case_bins);
     check_status(32'h0, ERROR_FLAGS, "at the end");
     $display("INFO: %0d groups of loader errors checked", groups);
+
+    // The W1C clears leave DISCARD_COUNT, which holds the model's counts
+    axi_read_check(REG_DISCARD_COUNT, model_discard_count(case_name));
     if (case_flags == 0 || groups < 4) begin
       note_error("the header_errors case has fewer error groups than expected");
     end
@@ -1820,7 +2133,7 @@
     logic [1:0]  response;
     logic [15:0] axis[$] = '{16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030,
                              16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050};
-    logic [15:0] unmapped[$] = '{16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0054, 16'h0060,
+    logic [15:0] unmapped[$] = '{16'h001C, 16'h0034, 16'h003C, 16'h0054, 16'h0060,
                                  16'h0FFC, 16'h1400, 16'h2000, 16'h7FFC, 16'hC000, 16'hFFFC};
 
     watchdog_cycles = 60000;
@@ -1861,6 +2174,10 @@
     axi_write(REG_BIN_STEP + 16'd3, 32'h0000_4321);
     axi_read_check(REG_BIN_STEP + 16'd2, 32'h0000_4321);
 
+    // DISCARD_COUNT takes no written value
+    axi_write(REG_DISCARD_COUNT, 32'hFFFF_FFFF);
+    axi_read_check(REG_DISCARD_COUNT, 32'h0);
+
     // Addresses outside the map, with no effect
     foreach (unmapped[i]) begin
       axi_write(unmapped[i], 32'hFFFF_FFFF, DECERR);
@@ -2068,24 +2385,542 @@
   endtask
 
   // ==========================================================================
+  // Run: discard_counts
+  // ==========================================================================
+
+  // DISCARD_COUNT at the end of each case played from cleared fields, as
+  // model/onehunga_model.py gives it (discard_count of element_loader over
+  // the case's elements.hex)
+  function automatic logic [31:0] model_discard_count(input string name);
+    case (name)
+      "header_errors": return 32'h0005_0003;
+      default:         return 32'h0000_0000;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] fields_with(input int kind, input int count, input int other);
+    return (kind == HEADER_DISCARD) ? discard_value(count, other) : discard_value(other, count);
+  endfunction
+
+  function automatic string kind_text(input int kind);
+    return (kind == HEADER_DISCARD) ? "header discards" : "orphan drops";
+  endfunction
+
+  // A stream of one kind of event, one beat per cycle where elem_ready
+  // allows, read until it nearly ends and then cleared at an edge that
+  // records events of it. The stream starts with the other field at other,
+  // its own at 0 and no bin open.
+  task automatic stream_reads_and_clear(input int kind, input logic [3:0] strobe, input int other,
+                                        inout int edge_reads, output int final_count);
+    logic [31:0] value;
+    longint      start_edge;
+    longint      read_edge;
+    longint      clear_edge_number;
+    int          want;
+    int          reads = 0;
+
+    start_edge = edge_count + 1;
+    if (kind == ORPHAN_DROP) begin
+      push_orphans(600);
+    end else begin
+      push_headers(601);
+    end
+
+    // A read at edge A holds the events that transferred up to A - 2. Those
+    // of A - 1 and A are recorded at A + 2, after the read.
+    while (u_source.pending() > 150) begin
+      read_discards(value);
+      read_edge = u_axi.read_accept_edge;
+      want = losses_between(kind, start_edge, read_edge - 2);
+      if (value !== fields_with(kind, want, other)) begin
+        note_error($sformatf("DISCARD_COUNT 0x%08h in a stream of %s, read at edge %0d, expected %0d",
+                             value, kind_text(kind), read_edge, want));
+      end
+      if (losses_between(kind, read_edge - 3, read_edge - 2) != 0 &&
+          losses_between(kind, read_edge - 1, read_edge) != 0) begin
+        edge_reads++;
+      end
+      reads++;
+    end
+
+    // The clear acts on the value before its edge, and the field then
+    // holds the events recorded at that edge
+    clear_with_read(strobe, value, clear_edge_number);
+    want = losses_between(kind, clear_edge_number - 3, clear_edge_number - 2);
+    if (value !== fields_with(kind, want, other)) begin
+      note_error($sformatf("DISCARD_COUNT 0x%08h read at the clearing edge %0d, expected the %0d %s recorded there",
+                           value, clear_edge_number, want, kind_text(kind)));
+    end
+    if (want == 0) begin
+      note_error($sformatf("no %s recorded at the clearing edge %0d", kind_text(kind), clear_edge_number));
+    end
+    $display("INFO: %0d reads in a stream of %s, %0d event(s) at the clearing edge %0d",
+             reads, kind_text(kind), want, clear_edge_number);
+
+    settle_losses();
+    final_count = losses_between(kind, clear_edge_number - 3, edge_count);
+    check_discards(kind == HEADER_DISCARD ? final_count : other, kind == ORPHAN_DROP ? final_count : other,
+                   "after the stream, counted on from the clear");
+  endtask
+
+  task automatic run_discard_counts();
+    int          first = 0;
+    int          headers = 0;
+    int          orphans = 0;
+    int          edge_reads = 0;
+    logic [31:0] value;
+
+    watchdog_cycles = edge_count + 80000;
+    start_up();
+    u_axi.response_stall_percent = 0;
+    check_discards(0, 0, "after the control reset");
+
+    // The header_errors case, group by group, with the flags left set
+    load_case("header_errors");
+    beam_next = 0;
+    beam_expected = 0;
+    for (int n = 0; n < element_count; n++) begin
+      if (beat_flags[n] != 0 && (n + 1 == element_count || beat_flags[n + 1] == 0)) begin
+        for (int k = first; k <= n; k++) begin
+          headers += int'(beat_flags[k][HEADER_ERROR]);
+          orphans += int'(beat_flags[k][ORPHAN_ERROR]);
+        end
+        play(first, n + 1);
+        settle_losses();
+        check_discards(headers, orphans, $sformatf("after element beat %0d", n));
+        first = n + 1;
+      end
+    end
+    play(first);
+    check_case_end();
+    check_discards(headers, orphans, "at the end of case header_errors");
+    $display("INFO: case header_errors: %0d header discards and %0d orphan drops", headers, orphans);
+
+    // The counts of the case as the model holds them, and a STATUS clear
+    // of both flags that leaves them as they are
+    if (discard_value(headers, orphans) !== model_discard_count(case_name)) begin
+      note_error($sformatf("case %s: the loader rules give DISCARD_COUNT 0x%08h, the model 0x%08h",
+                           case_name, discard_value(headers, orphans), model_discard_count(case_name)));
+    end
+    axi_read_check(REG_DISCARD_COUNT, model_discard_count(case_name));
+    axi_write(REG_STATUS, ERROR_FLAGS);
+    check_status(32'h0, ERROR_FLAGS, "after clearing the flags at the end of case header_errors");
+    check_discards(headers, orphans, "after a STATUS write that cleared both flags");
+
+    // Byte strobes, with the write data ignored
+    clear_discards(4'b0001, 32'hFFFF_FFFF);
+    check_discards(0, orphans, "after a write with the byte 0 strobe");
+    load_fields(9, 7);
+    clear_discards(4'b0010, 32'h0000_0000);
+    check_discards(0, 7, "after a write with the byte 1 strobe");
+    load_fields(9, 7);
+    clear_discards(4'b0100, 32'h1234_5678);
+    check_discards(9, 0, "after a write with the byte 2 strobe");
+    load_fields(9, 7);
+    clear_discards(4'b1000, 32'hFFFF_FFFF);
+    check_discards(9, 0, "after a write with the byte 3 strobe");
+    load_fields(9, 7);
+    clear_discards(4'b0000, 32'hFFFF_FFFF);
+    check_discards(9, 7, "after a write with no strobe");
+
+    // Every one of the 16 strobe patterns from both fields non-zero: a
+    // strobe on byte 0 or 1 clears HEADER_DISCARDS, one on byte 2 or 3
+    // clears ORPHAN_DROPS, whatever the data
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      logic [3:0] s;
+      s = 4'(strobe);
+      load_fields(5 + strobe, 21 - strobe);
+      clear_discards(s, 32'h0101_0101 * 32'(strobe) ^ 32'hA5A5_5A5A);
+      check_discards((|s[1:0]) ? 0 : 5 + strobe, (|s[3:2]) ? 0 : 21 - strobe,
+                     $sformatf("after a write with strobes %04b", s));
+      check_status(32'h6, ERROR_FLAGS, $sformatf("after a DISCARD_COUNT write with strobes %04b", s));
+    end
+    load_fields(9, 7);
+    clear_discards(4'b0011, 32'h0001_0001);
+    check_discards(0, 7, "after a write with the byte 0 and 1 strobes");
+    clear_discards(4'b1100, 32'hFFFF_FFFF, REG_DISCARD_COUNT + 16'd3);
+    check_discards(0, 0, "after a write to 0x001B");
+    load_fields(2, 3);
+    read_discards(value, REG_DISCARD_COUNT + 16'd2);
+    if (value !== discard_value(2, 3)) begin
+      note_error($sformatf("DISCARD_COUNT read at 0x001A gave 0x%08h, expected 0x%08h", value, discard_value(2, 3)));
+    end
+
+    // Streams of each kind, with reads and a clear at the edges of events
+    clear_discards(4'hF);
+    stream_reads_and_clear(ORPHAN_DROP, 4'b0100, 0, edge_reads, orphans);
+    stream_reads_and_clear(HEADER_DISCARD, 4'b0001, orphans, edge_reads, headers);
+    close_bin();
+    check_discards(headers, orphans, "after closing the bin with a core reset");
+    if (edge_reads == 0) begin
+      note_error("no read met events recorded at its handshake edge and at the next one");
+    end
+    report_double_records("discard_counts");
+    check_status(32'h6, ERROR_FLAGS, "at the end");
+  endtask
+
+  // ==========================================================================
+  // Run: discard_resets
+  // ==========================================================================
+
+  // Core reset alone in a stream of one kind of event. The pin is sampled
+  // low at edge n, with n + 1 a ctl_clk edge or not, and high at edge m,
+  // a ctl_clk edge or one before one (late_release).
+  // Core resets alone in event streams, of even [0] and odd [1] length in
+  // clk cycles from the edge that samples the pin low to the one that
+  // samples it high
+  int core_reset_lengths [2] = '{0, 0};
+
+  task automatic core_reset_in_stream(input int kind, input bit next_is_ctl, input bit clear_in_reset,
+                                      input bit late_release);
+    longint      start_edge;
+    longint      low_edge;
+    longint      high_edge;
+    longint      clear_edge_number;
+    logic [31:0] value;
+    int          sent_first;
+    int          kept;
+    int          other;
+    int          after;
+    int          want;
+
+    load_fields(3, 4);
+    other = (kind == HEADER_DISCARD) ? 4 : 3;
+    kept = (kind == HEADER_DISCARD) ? 3 : 4;
+    sent_first = u_source.sent;
+    start_edge = edge_count + 1;
+    if (kind == ORPHAN_DROP) begin
+      push_orphans(300);
+    end else begin
+      push_headers(300);
+    end
+    while (u_source.sent < sent_first + 120) begin
+      @(negedge clk);
+    end
+    do begin
+      @(negedge clk);
+    end while ((ctl_phase === 1'b1) != next_is_ctl);
+    drive_core_reset(1'b0, low_edge);
+    wait_cycles(12);
+
+    // Events up to edge n + 1 are kept, so a beat at n - 1 counts only when
+    // n + 1 is a ctl_clk edge, and beats at n and n + 1 never count
+    if (is_ctl_edge(low_edge + 1) != next_is_ctl) begin
+      note_error("the core reset was not placed at the ctl_clk phase meant");
+    end
+    if (losses_between(kind, next_is_ctl ? low_edge - 1 : low_edge, next_is_ctl ? low_edge - 1 : low_edge) == 0) begin
+      note_error($sformatf("no event at edge %0d, next to the core reset sampled at %0d",
+                           next_is_ctl ? low_edge - 1 : low_edge, low_edge));
+    end
+    kept += losses_between(kind, start_edge, low_edge - 2);
+    if (next_is_ctl) begin
+      kept += losses_between(kind, low_edge - 1, low_edge - 1);
+    end
+    check_discards(kind == HEADER_DISCARD ? kept : other, kind == ORPHAN_DROP ? kept : other,
+                   $sformatf("in the core reset sampled at edge %0d", low_edge));
+    if (clear_in_reset) begin
+      clear_discards(kind == HEADER_DISCARD ? 4'b0010 : 4'b1000);
+      kept = 0;
+      check_discards(kind == HEADER_DISCARD ? 0 : other, kind == ORPHAN_DROP ? 0 : other,
+                     "after a clear in the core reset");
+    end
+
+    u_axi.ctl_edge();
+    if (late_release) begin
+      wait_cycles(1);
+    end
+    drive_core_reset(1'b1, high_edge);
+    if ((high_edge - low_edge) % 2 == 1) begin
+      core_reset_lengths[1]++;
+    end else begin
+      core_reset_lengths[0]++;
+    end
+    if (!late_release) begin
+
+      // A write with no strobe in the first cycle after the reset, taken at
+      // m + 2, and a read taken at m + 4, the last edge before a beat of
+      // the first cycle after the reset can be recorded
+      while (u_axi.current_edge < high_edge) begin
+        u_axi.next_ctl_edge();
+      end
+      clear_with_read(4'b0000, value, clear_edge_number);
+      if (u_axi.write_accept_edge != high_edge + 2 || u_axi.read_accept_edge != high_edge + 4) begin
+        note_error($sformatf("write and read after the core reset released at edge %0d accepted at %0d and %0d, expected %0d and %0d",
+                             high_edge, u_axi.write_accept_edge, u_axi.read_accept_edge, high_edge + 2, high_edge + 4));
+      end
+      if (value !== fields_with(kind, kept, other)) begin
+        note_error($sformatf("DISCARD_COUNT 0x%08h read at edge %0d after the core reset released at %0d, expected 0x%08h",
+                             value, u_axi.read_accept_edge, high_edge, fields_with(kind, kept, other)));
+      end
+    end else begin
+
+      // A clearing write in the first cycle after the reset, taken at m + 3,
+      // clears at m + 5, where the beats of m + 2 and m + 3 are both
+      // recorded. A read is taken at that edge.
+      while (u_axi.current_edge < high_edge + 1) begin
+        u_axi.next_ctl_edge();
+      end
+      clear_with_read(kind == HEADER_DISCARD ? 4'b0001 : 4'b0100, value, clear_edge_number);
+      want = losses_between(kind, high_edge + 2, high_edge + 3);
+      if (u_axi.write_accept_edge != high_edge + 3 || clear_edge_number != high_edge + 5) begin
+        note_error($sformatf("clearing write after the core reset released at edge %0d accepted at %0d and answered at %0d",
+                             high_edge, u_axi.write_accept_edge, clear_edge_number));
+      end
+      if (want != 2) begin
+        note_error($sformatf("%0d event(s) at edges %0d and %0d, the first two cycles after the core reset, expected 2",
+                             want, high_edge + 2, high_edge + 3));
+      end
+      if (value !== fields_with(kind, want, other)) begin
+        note_error($sformatf("DISCARD_COUNT 0x%08h read at the clearing edge %0d after the core reset, expected %0d %s",
+                             value, clear_edge_number, want, kind_text(kind)));
+      end
+      kept = 0;
+    end
+    if (first_element_edge_after(high_edge) != high_edge + 2) begin
+      note_error($sformatf("first element beat after the core reset taken at edge %0d, expected %0d",
+                           first_element_edge_after(high_edge), high_edge + 2));
+    end
+
+    // Every beat from the first cycle after the reset counts, but for the
+    // header that opens a bin, since the reset closed the open one
+    settle_losses();
+    after = 300 - transfers_between(start_edge, low_edge + 1) - (kind == HEADER_DISCARD ? 1 : 0);
+    check_discards(kind == HEADER_DISCARD ? kept + after : other, kind == ORPHAN_DROP ? kept + after : other,
+                   $sformatf("after the core reset released at edge %0d", high_edge));
+    $display("INFO: core reset at edges %0d to %0d in a stream of %s: %0d counted after it, %0d read at edge %0d",
+             low_edge, high_edge, kind_text(kind), after, kept + after, u_axi.read_accept_edge);
+    if (kind == HEADER_DISCARD) begin
+      close_bin();
+    end
+  endtask
+
+  // Control reset alone in a stream of one kind of event, released at a
+  // ctl_clk edge m or one cycle before one (late_phase)
+  task automatic control_reset_in_stream(input int kind, input bit late_phase);
+    longint      start_edge;
+    longint      low_edge;
+    longint      high_edge;
+    longint      first_counted;
+    longint      clear_edge_number;
+    logic [31:0] value;
+    int          sent_first;
+    int          want;
+
+    load_fields(5, 6);
+    sent_first = u_source.sent;
+    start_edge = edge_count + 1;
+    if (kind == ORPHAN_DROP) begin
+      push_orphans(400);
+    end else begin
+      push_headers(400);
+    end
+    while (u_source.sent < sent_first + 100) begin
+      @(negedge clk);
+    end
+    drive_control_reset(1'b0, low_edge);
+    wait_cycles(30);
+
+    // A read and a clearing write raised for the first cycle after the
+    // reset, taken behind the readies
+    u_axi.ctl_edge();
+    if (late_phase) begin
+      wait_cycles(1);
+    end
+    ready_after_control_reset_seen = 1'b0;
+    drive_control_reset(1'b1, high_edge);
+    while (u_axi.current_edge < high_edge + (late_phase ? 1 : 0)) begin
+      u_axi.next_ctl_edge();
+    end
+    fork
+      read_discards(value);
+      clear_discards(4'hF);
+    join
+    if (u_axi.read_accept_edge != high_edge + (late_phase ? 5 : 4) ||
+        u_axi.write_accept_edge != high_edge + (late_phase ? 5 : 4)) begin
+      note_error($sformatf("accesses raised after the control reset released at edge %0d were accepted at %0d and %0d",
+                           high_edge, u_axi.read_accept_edge, u_axi.write_accept_edge));
+    end
+    if (!ready_after_control_reset_seen) begin
+      note_error("the first ctl_clk edge after the control reset was not checked");
+    end
+
+    // Fields cleared, then the events recorded from the first ctl_clk edge
+    // at or after m + 2 up to the read, that is those transferred from
+    // that edge - 3 to the read's edge - 2
+    first_counted = is_ctl_edge(high_edge + 2) ? high_edge + 2 : high_edge + 3;
+    want = losses_between(kind, first_counted - 3, u_axi.read_accept_edge - 2);
+    if (value !== fields_with(kind, want, 0)) begin
+      note_error($sformatf("DISCARD_COUNT 0x%08h read at edge %0d after the control reset released at %0d, expected %0d %s",
+                           value, u_axi.read_accept_edge, high_edge, want, kind_text(kind)));
+    end
+    if (losses_between(kind, low_edge + 2, first_counted - 4) == 0) begin
+      note_error("no event was recorded while the control reset was in force");
+    end
+    $display("INFO: control reset at edges %0d to %0d in a stream of %s: %0d not counted, %0d read at edge %0d",
+             low_edge, high_edge, kind_text(kind), losses_between(kind, start_edge, first_counted - 4), want,
+             u_axi.read_accept_edge);
+
+    clear_edge_number = u_axi.write_response_edge;
+    settle_losses();
+    want = losses_between(kind, clear_edge_number - 3, edge_count);
+    check_discards(kind == HEADER_DISCARD ? want : 0, kind == ORPHAN_DROP ? want : 0,
+                   "after the stream, counted from the clear at the first access");
+    if (kind == HEADER_DISCARD) begin
+      close_bin();
+    end
+  endtask
+
+  task automatic run_discard_resets();
+    watchdog_cycles = edge_count + 60000;
+    start_up();
+    u_axi.response_stall_percent = 0;
+    check_discards(0, 0, "after the control reset");
+    core_reset_in_stream(HEADER_DISCARD, 1'b1, 1'b0, 1'b0);
+    core_reset_in_stream(ORPHAN_DROP, 1'b0, 1'b1, 1'b1);
+    core_reset_in_stream(ORPHAN_DROP, 1'b0, 1'b0, 1'b0);
+    control_reset_in_stream(ORPHAN_DROP, 1'b0);
+    control_reset_in_stream(HEADER_DISCARD, 1'b1);
+    report_double_records("discard_resets");
+    $display("INFO: discard_resets: %0d core resets of even length and %0d of odd length",
+             core_reset_lengths[0], core_reset_lengths[1]);
+    if (core_reset_lengths[0] == 0 || core_reset_lengths[1] == 0) begin
+      note_error("the core resets in event streams did not have both odd and even lengths");
+    end
+    if (double_records[ORPHAN_DROP] == 0) begin
+      note_error("no ctl_clk edge recorded two orphan drops");
+    end
+  endtask
+
+  // ==========================================================================
+  // Run: discard_saturation
+  // ==========================================================================
+
+  // Reads while a stream runs, each against the model, until target beats
+  // have been sent
+  task automatic reads_until_sent(input int target);
+    logic [31:0] value;
+
+    while (u_source.sent < target) begin
+      if (u_source.sent + 3000 < target) begin
+        wait_cycles(3000);
+        read_discards(value);
+      end else begin
+        @(negedge clk);
+      end
+    end
+  endtask
+
+  // One field taken to 0xFFFF by its events and cleared there while a
+  // stream of them still runs
+  task automatic saturate_field(input int kind, input logic [3:0] strobe, input int other,
+                                output int final_count);
+    logic [31:0] value;
+    longint      low_edge;
+    longint      high_edge;
+    longint      clear_edge_number;
+    int          target;
+    int          want;
+
+    if (kind == ORPHAN_DROP) begin
+
+      // 0xFFFE from a stream, then the two orphans of the first two cycles
+      // after a core reset, recorded at one edge
+      push_orphans(FIELD_MAX - 1);
+      reads_until_sent(u_source.sent + u_source.pending());
+      settle_losses();
+      check_discards(other, FIELD_MAX - 1, "after 65,534 orphan drops");
+      drive_core_reset(1'b0, low_edge);
+      wait_cycles(4);
+      push_orphans(600);
+      wait_cycles(4);
+      u_axi.ctl_edge();
+      wait_cycles(1);
+      drive_core_reset(1'b1, high_edge);
+      while (u_axi.current_edge < high_edge + 3) begin
+        u_axi.next_ctl_edge();
+      end
+      read_discards(value);
+      want = losses_between(kind, high_edge + 2, high_edge + 3);
+      if (u_axi.read_accept_edge != high_edge + 5 || want != 2) begin
+        note_error($sformatf("read meant for edge %0d accepted at %0d, with %0d orphan drops at edges %0d and %0d",
+                             high_edge + 5, u_axi.read_accept_edge, want, high_edge + 2, high_edge + 3));
+      end
+      if (value !== discard_value(other, FIELD_MAX)) begin
+        note_error($sformatf("DISCARD_COUNT 0x%08h after two orphan drops at one edge from 0xFFFE, expected 0x%08h",
+                             value, discard_value(other, FIELD_MAX)));
+      end
+    end else begin
+
+      // One header opens a bin, and every later one discards it
+      target = u_source.sent + FIELD_MAX + 41;
+      push_headers(FIELD_MAX + 601);
+      reads_until_sent(target);
+      check_discards(FIELD_MAX, other, "after 65,575 header discards or more");
+    end
+
+    // Held at 0xFFFF, also through a write with no strobe
+    clear_discards(4'b0000);
+    check_discards(kind == HEADER_DISCARD ? FIELD_MAX : other, kind == ORPHAN_DROP ? FIELD_MAX : other,
+                   "after a write with no strobe at saturation");
+    if (u_source.pending() < 200) begin
+      note_error("the stream ended before the clear at saturation");
+    end
+
+    clear_with_read(strobe, value, clear_edge_number);
+    want = losses_between(kind, clear_edge_number - 3, clear_edge_number - 2);
+    if (value !== fields_with(kind, want, other) || want == 0) begin
+      note_error($sformatf("DISCARD_COUNT 0x%08h read at the edge %0d that cleared it from 0xFFFF, expected %0d %s",
+                           value, clear_edge_number, want, kind_text(kind)));
+    end
+    settle_losses();
+    final_count = losses_between(kind, clear_edge_number - 3, edge_count);
+    check_discards(kind == HEADER_DISCARD ? final_count : other, kind == ORPHAN_DROP ? final_count : other,
+                   "after the stream, counted on from the clear at 0xFFFF");
+    $display("INFO: %s cleared at 0xFFFF at edge %0d with %0d recorded there, %0d at the end",
+             kind_text(kind), clear_edge_number, want, final_count);
+  endtask
+
+  task automatic run_discard_saturation();
+    int orphans;
+    int headers;
+
+    watchdog_cycles = edge_count + 300000;
+    start_up();
+    u_axi.response_stall_percent = 0;
+    check_discards(0, 0, "after the control reset");
+    saturate_field(ORPHAN_DROP, 4'b1000, 0, orphans);
+    saturate_field(HEADER_DISCARD, 4'b0010, orphans, headers);
+    close_bin();
+    report_double_records("discard_saturation");
+  endtask
+
+  // ==========================================================================
   // Dispatch
   // ==========================================================================
 
   task automatic run_test(input string name);
     case (name)
-      "workload":        run_workload();
-      "core_reset":      run_core_reset();
-      "control_reset":   run_control_reset();
-      "control_release": run_control_release();
-      "header_errors":   run_header_errors();
-      "backpressure":    run_backpressure();
-      "corners":         run_corners();
-      "bin_edges":       run_bin_edges();
-      "table_writes":    run_table_writes();
-      "late_last":       run_late_last();
-      "registers":       run_registers();
-      "random":          run_random();
-      default:           finish_fail($sformatf("unknown test %s", name));
+      "workload":           run_workload();
+      "core_reset":         run_core_reset();
+      "control_reset":      run_control_reset();
+      "control_release":    run_control_release();
+      "header_errors":      run_header_errors();
+      "backpressure":       run_backpressure();
+      "corners":            run_corners();
+      "bin_edges":          run_bin_edges();
+      "table_writes":       run_table_writes();
+      "late_last":          run_late_last();
+      "registers":          run_registers();
+      "random":             run_random();
+      "discard_counts":     run_discard_counts();
+      "discard_resets":     run_discard_resets();
+      "discard_saturation": run_discard_saturation();
+      "discard": begin
+        run_discard_counts();
+        run_discard_resets();
+        run_discard_saturation();
+      end
+      default:              finish_fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
@@ -2102,6 +2937,12 @@
     u_axi.random_state = 32'hC2B2_AE35 ^ (seed * 32'h0707_0707);
     $display("RUN: test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);
     run_test(test_name);
+
+    // A second test in the same run, which starts with its own resets
+    if ($value$plusargs("then=%s", next_test)) begin
+      $display("RUN: then test=%s", next_test);
+      run_test(next_test);
+    end
     $display("INFO: %0d AXI writes, %0d AXI reads, %0d element beats, %0d beam beats",
              u_axi.writes_done, u_axi.reads_done, u_source.sent, u_sink.received);
     finish_pass();
