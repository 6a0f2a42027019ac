--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -56,8 +56,8 @@
   input  logic [4:0]  status_bin,
   input  logic        beam_busy,
   input  logic [31:0] beam_count,
-  input  logic        loader_header_error_toggle,
-  input  logic        loader_orphan_error_toggle
+  input  logic [1:0]  loader_header_error_count,
+  input  logic [1:0]  loader_orphan_error_count
 );
 
   localparam logic [1:0]  RESP_OKAY = 2'b00;
@@ -72,6 +72,7 @@
   localparam logic [9:0] OFFSET_BIN_COUNT = 10'h003;
   localparam logic [9:0] OFFSET_BIN_BASE = 10'h004;
   localparam logic [9:0] OFFSET_BIN_STEP = 10'h005;
+  localparam logic [9:0] OFFSET_DISCARD_COUNT = 10'h006;
   localparam logic [9:0] OFFSET_AXIS_0 = 10'h008;
   localparam logic [9:0] OFFSET_AXIS_1 = 10'h010;
 
@@ -87,7 +88,7 @@
   // ==========================================================================
 
   // The view of the core reset is held two clk cycles past its end. It then
-  // covers a ctl_clk edge after the loader has cleared its toggles, and a
+  // covers a ctl_clk edge after the loader has cleared its counts, and a
   // window access accepted in the last reset cycle, decided one ctl_clk
   // cycle later, still fails.
   logic core_reset_delay_q;
@@ -105,21 +106,26 @@
   // Core events
   // ==========================================================================
 
-  // The last seen toggles have no reset, so they follow the loader through a
+  // The last seen counts have no reset, so they follow the loader through a
   // control reset alone. Changes during a core reset are ignored, because
-  // the loader clears its toggles there.
-  logic header_seen_q;
-  logic orphan_seen_q;
-  logic header_event;
-  logic orphan_event;
+  // the loader clears its counts there. A count moves by at most 2 between
+  // ctl_clk edges, so the difference modulo 4 is the number of new events.
+  logic [1:0] header_seen_q;
+  logic [1:0] orphan_seen_q;
+  logic [1:0] header_events;
+  logic [1:0] orphan_events;
+  logic       header_event;
+  logic       orphan_event;
 
   always_ff @(posedge ctl_clk) begin
-    header_seen_q <= loader_header_error_toggle;
-    orphan_seen_q <= loader_orphan_error_toggle;
+    header_seen_q <= loader_header_error_count;
+    orphan_seen_q <= loader_orphan_error_count;
   end
 
-  assign header_event = ~core_in_reset & (loader_header_error_toggle ^ header_seen_q);
-  assign orphan_event = ~core_in_reset & (loader_orphan_error_toggle ^ orphan_seen_q);
+  assign header_events = (loader_header_error_count - header_seen_q) & {2{~core_in_reset}};
+  assign orphan_events = (loader_orphan_error_count - orphan_seen_q) & {2{~core_in_reset}};
+  assign header_event = |header_events;
+  assign orphan_event = |orphan_events;
 
   // ==========================================================================
   // Address decode
@@ -129,7 +135,7 @@
     logic [9:0] offset;
     offset = address[11:2];
     register_listed = (address[15:12] == 4'h0) & (
-      (offset <= OFFSET_BIN_STEP) |
+      (offset <= OFFSET_DISCARD_COUNT) |
       ((offset >= OFFSET_AXIS_0) & (offset <= OFFSET_AXIS_0 + 10'd4)) |
       ((offset >= OFFSET_AXIS_1) & (offset <= OFFSET_AXIS_1 + 10'd4)));
   endfunction
@@ -419,6 +425,50 @@
     end
   end
 
+  // Discard counts
+  // A clear acts on the old value, so the events of the clearing cycle are
+  // counted after it, as an event wins over the clear of its flag. The sums
+  // for 0 to 3 events come from ctl_clk registers alone and the events only
+  // select one, because the events arrive from clk with one clk period to go.
+  logic        discard_write;
+  logic        header_discards_clear;
+  logic        orphan_drops_clear;
+  logic [15:0] header_discards_kept;
+  logic [15:0] orphan_drops_kept;
+  logic [15:0] header_discards_sums [4];
+  logic [15:0] orphan_drops_sums [4];
+  logic [15:0] header_discards_q;
+  logic [15:0] orphan_drops_q;
+
+  function automatic logic [15:0] saturating_sum(input logic [15:0] value, input logic [1:0] events);
+    logic [16:0] sum;
+    sum = {1'b0, value} + 17'(events);
+    saturating_sum = sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
+  assign discard_write = register_write & (write_offset == OFFSET_DISCARD_COUNT);
+  assign header_discards_clear = discard_write & (w_strb_q[0] | w_strb_q[1]);
+  assign orphan_drops_clear = discard_write & (w_strb_q[2] | w_strb_q[3]);
+  assign header_discards_kept = header_discards_clear ? 16'd0 : header_discards_q;
+  assign orphan_drops_kept = orphan_drops_clear ? 16'd0 : orphan_drops_q;
+
+  always_comb begin
+    for (int events = 0; events < 4; events++) begin
+      header_discards_sums[events] = saturating_sum(header_discards_kept, 2'(events));
+      orphan_drops_sums[events] = saturating_sum(orphan_drops_kept, 2'(events));
+    end
+  end
+
+  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
+    if (!ctl_rst_n) begin
+      header_discards_q <= 16'd0;
+      orphan_drops_q <= 16'd0;
+    end else begin
+      header_discards_q <= header_discards_sums[header_events];
+      orphan_drops_q <= orphan_drops_sums[orphan_events];
+    end
+  end
+
   // Bin and coefficient registers
   // Each sits behind its own clock gate, opened only by a write to it.
   logic [15:0] bin_word [2];
@@ -530,6 +580,7 @@
       OFFSET_BIN_COUNT: register_value = beam_count;
       OFFSET_BIN_BASE: register_value = {16'd0, reg_bin_base};
       OFFSET_BIN_STEP: register_value = {16'd0, reg_bin_step};
+      OFFSET_DISCARD_COUNT: register_value = {orphan_drops_q, header_discards_q};
       default: begin
         for (int axis = 0; axis < 2; axis++) begin
           for (int coef = 0; coef < 5; coef++) begin
--- a/rtl/element_loader.sv
+++ b/rtl/element_loader.sv
@@ -25,8 +25,8 @@
   output logic [15:0] buf_range [2],
   input  logic [1:0]  buf_release,
 
-  output logic        loader_header_error_toggle,
-  output logic        loader_orphan_error_toggle
+  output logic [1:0]  loader_header_error_count,
+  output logic [1:0]  loader_orphan_error_count
 );
 
   localparam int BEATS = POINTS * POINTS / 2;
@@ -188,29 +188,32 @@
   // Error events
   // ==========================================================================
 
-  // The toggles change only at the end of even cycles, so ctl_clk, which
+  // The counts change only at the end of even cycles, so ctl_clk, which
   // samples every second edge, sees each change. An event in an odd cycle,
-  // possible only right after a core reset, waits one cycle and merges with
-  // the next.
+  // possible only right after a core reset, waits one cycle and is added
+  // with the next, so a count can step by 2. Bit 0 of a count flips on a
+  // single event, as the toggle it replaces did.
   logic header_event;
   logic orphan_event;
   logic header_pending_q;
   logic orphan_pending_q;
 
-  assign header_event = (header_beat & bin_active_q) | header_pending_q;
-  assign orphan_event = (sample_beat & ~bin_active_q) | orphan_pending_q;
+  assign header_event = header_beat & bin_active_q;
+  assign orphan_event = sample_beat & ~bin_active_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       header_pending_q <= 1'b0;
       orphan_pending_q <= 1'b0;
-      loader_header_error_toggle <= 1'b0;
-      loader_orphan_error_toggle <= 1'b0;
+      loader_header_error_count <= 2'd0;
+      loader_orphan_error_count <= 2'd0;
     end else begin
       header_pending_q <= header_event & cycle_odd;
       orphan_pending_q <= orphan_event & cycle_odd;
-      loader_header_error_toggle <= loader_header_error_toggle ^ (header_event & ~cycle_odd);
-      loader_orphan_error_toggle <= loader_orphan_error_toggle ^ (orphan_event & ~cycle_odd);
+      if (!cycle_odd) begin
+        loader_header_error_count <= loader_header_error_count + 2'(header_event) + 2'(header_pending_q);
+        loader_orphan_error_count <= loader_orphan_error_count + 2'(orphan_event) + 2'(orphan_pending_q);
+      end
     end
   end
 
--- a/rtl/onehunga_bf.sv
+++ b/rtl/onehunga_bf.sv
@@ -113,8 +113,8 @@
   logic [4:0]  status_bin;
   logic        beam_busy;
   logic [31:0] beam_count;
-  logic        loader_header_error_toggle;
-  logic        loader_orphan_error_toggle;
+  logic [1:0]  loader_header_error_count;
+  logic [1:0]  loader_orphan_error_count;
 
   control_regs u_control_regs (
     .clk                        (clk),
@@ -163,8 +163,8 @@
     .status_bin                 (status_bin),
     .beam_busy                  (beam_busy),
     .beam_count                 (beam_count),
-    .loader_header_error_toggle (loader_header_error_toggle),
-    .loader_orphan_error_toggle (loader_orphan_error_toggle)
+    .loader_header_error_count  (loader_header_error_count),
+    .loader_orphan_error_count  (loader_orphan_error_count)
   );
 
   // ==========================================================================
@@ -201,8 +201,8 @@
     .buf_bin                    (buf_bin),
     .buf_range                  (buf_range),
     .buf_release                (buf_release),
-    .loader_header_error_toggle (loader_header_error_toggle),
-    .loader_orphan_error_toggle (loader_orphan_error_toggle)
+    .loader_header_error_count  (loader_header_error_count),
+    .loader_orphan_error_count  (loader_orphan_error_count)
   );
 
   element_store u_element_store (
