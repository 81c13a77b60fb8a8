--- a/rtl/lnk_link_ctrl.sv
+++ b/rtl/lnk_link_ctrl.sv
@@ -23,6 +23,7 @@
 
   // Configuration
   input  logic [7:0]  cfg_retry_interval,
+  input  logic        cfg_ready,
 
   // Transmit side
   input  logic        retry_taken,
@@ -57,6 +58,8 @@
   // Flits of the far end that were sent before it saw this end's first Init
   // are ignored for one round trip. A stale Init with its acknowledge bit set
   // would otherwise bring the link up on the far end's old credits.
+  // The quiet time also lasts until the retry interval is loaded from
+  // CONFIG, so that the link never comes up on the default.
   logic [7:0] quiet_count;
   logic       quiet;
 
@@ -65,8 +68,10 @@
       quiet_count <= 8'(QUIET_CYCLES - 1);
       quiet       <= 1'b1;
     end else if (quiet) begin
-      quiet_count <= quiet_count - 1'b1;
-      quiet       <= (quiet_count != 8'd0);
+      if (quiet_count != 8'd0) begin
+        quiet_count <= quiet_count - 1'b1;
+      end
+      quiet <= (quiet_count != 8'd0) || !cfg_ready;
     end
   end
 
--- a/rtl/lnk_ring.sv
+++ b/rtl/lnk_ring.sv
@@ -18,6 +18,7 @@
   output logic [31:0] ring_out_data,
 
   output logic [7:0]  cfg_retry_interval,
+  output logic        cfg_ready,
   input  logic [11:0] status_event,
   input  logic        link_up,
   input  logic        lanes_aligned
@@ -40,6 +41,8 @@
   // ---------------------------------------------------------------------------
   logic        config_ack;
   logic        ack_ring;
+  logic        config_ask;
+  logic        ask_ring;
   logic [11:0] event_toggle;
   logic [11:0] event_ring;
   logic        link_up_core;
@@ -53,6 +56,13 @@
     .sync_out (ack_ring)
   );
 
+  lnk_sync u_ask_sync (
+    .clk      (ring_clk),
+    .rst_n    (ring_rst_n),
+    .async_in (config_ask),
+    .sync_out (ask_ring)
+  );
+
   lnk_sync #(
     .WIDTH (12)
   ) u_event_sync (
@@ -257,6 +267,9 @@
   end
 
   // CONFIG and its request
+  // The value is also sent whenever the core asks for it, after a reset of
+  // either domain. A transfer carries the value that CONFIG reads, so one
+  // that turns out to be unneeded changes nothing.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       config_value   <= CONFIG_DEFAULT;
@@ -264,6 +277,8 @@
     end else if (execute && config_write) begin
       config_value   <= data_word[7:0];
       config_request <= 1'b1;
+    end else if (config_idle && ask_ring) begin
+      config_request <= 1'b1;
     end else if (ack_ring) begin
       config_request <= 1'b0;
     end
@@ -281,6 +296,14 @@
     .sync_out (request_core)
   );
 
+  logic config_load;
+  logic config_loaded;
+
+  // With ring_clk stopped during a ring reset, the ring-domain request and
+  // value keep their power-up state, so no load is taken until the core sees
+  // the node out of reset.
+  assign config_load = request_core && !config_ack && ring_running;
+
   // config_value changes only at the edge that raises the request and holds
   // until the acknowledge falls. The two synchronizer stages give it two core
   // cycles to settle, so it is loaded here without a synchronizer of its own.
@@ -290,7 +313,7 @@
       cfg_retry_interval <= CONFIG_DEFAULT;
     end else begin
       config_ack <= request_core;
-      if (request_core && !config_ack) begin
+      if (config_load) begin
         cfg_retry_interval <= config_value;
       end
     end
@@ -312,6 +335,25 @@
     .sync_out (ring_running)
   );
 
+  // The core asks for the value after its own reset and after a ring reset.
+  // The ask is low during a core reset, so that no request opens that the
+  // core cannot acknowledge. No load counts while the ring node is in reset,
+  // because the node sends its reset value once the reset ends.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      config_loaded <= 1'b0;
+      config_ask    <= 1'b0;
+    end else begin
+      config_loaded <= ring_running & (config_loaded | config_load);
+      config_ask    <= ~(ring_running & (config_loaded | config_load));
+    end
+  end
+
+  // A ring node in reset cannot send the value, so the link does not wait for
+  // it. The core then holds 64 units, the value that the node sends once its
+  // reset ends.
+  assign cfg_ready = config_loaded | ~ring_running;
+
   // Pending events are flipped together once every 32 core cycles, so each
   // toggle level lasts at least three ring_clk periods and none is missed.
   always_ff @(posedge core_clk) begin
--- a/rtl/lnk_rx_align.sv
+++ b/rtl/lnk_rx_align.sv
@@ -22,7 +22,8 @@
   output logic [WORD_BITS-1:0]            word,
   output logic                            marker,
   output logic                            aligned,
-  output logic                            align_lost
+  output logic                            align_lost,
+  output logic                            lane_flush
 );
 
   localparam int TIMER_BITS = $clog2(MARKER_TIMEOUT);
@@ -92,6 +93,30 @@
     end
   end
 
+  // Lane flush
+  // Once alignment is lost, every lane is held in reset for FLUSH_CYCLES, which
+  // empties both sides of its elastic buffer. Words that piled up while no lane
+  // was read would otherwise stay in every buffer, the latest lane's included,
+  // and leave the earliest lane too little room for the skew at the next
+  // marker.
+  localparam int FLUSH_CYCLES = 8;
+
+  logic [2:0] flush_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_flush  <= 1'b0;
+      flush_count <= '0;
+    end else if (lose) begin
+      lane_flush  <= 1'b1;
+      flush_count <= 3'(FLUSH_CYCLES - 1);
+    end else if (flush_count != 3'd0) begin
+      flush_count <= flush_count - 1'b1;
+    end else begin
+      lane_flush <= 1'b0;
+    end
+  end
+
   // Lane word register
   always_ff @(posedge clk) begin
     word <= lane_data;
--- a/rtl/lnk_top.sv
+++ b/rtl/lnk_top.sv
@@ -150,14 +150,21 @@
   logic [LANES-1:0]                lane_overflow;
   logic [LANES-1:0]                lane_in_reset;
 
+  logic                            lane_flush;
+  logic [LANES-1:0]                lane_sync_reset_n;
+
+  // A lane flush clears the lane's reset synchronizer alone, so that test
+  // mode still takes the raw reset past it
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     lnk_reset_sync u_reset_sync (
       .clk         (lane_clk[lane]),
-      .async_rst_n (lane_async_rst_n[lane]),
-      .test_mode   (test_mode),
-      .rst_n       (lane_reset_n[lane])
+      .async_rst_n (lane_async_rst_n[lane] & ~lane_flush),
+      .test_mode   (1'b0),
+      .rst_n       (lane_sync_reset_n[lane])
     );
 
+    assign lane_reset_n[lane] = test_mode ? lane_async_rst_n[lane] : lane_sync_reset_n[lane];
+
     lnk_eb #(
       .EB_DEPTH (EB_DEPTH)
     ) u_eb (
@@ -220,7 +227,8 @@
     .word          (word),
     .marker        (word_marker),
     .aligned       (lanes_aligned),
-    .align_lost    (align_lost)
+    .align_lost    (align_lost),
+    .lane_flush    (lane_flush)
   );
 
   lnk_rx_gearbox u_rx_gearbox (
@@ -312,6 +320,7 @@
   logic        returns_pending;
   logic [11:0] status_event;
   logic [7:0]  cfg_retry_interval;
+  logic        cfg_ready;
 
   lnk_link_ctrl u_link_ctrl (
     .clk                (core_clk),
@@ -325,6 +334,7 @@
     .rx_hdr_drained     (rx_hdr_drained),
     .rx_carrier_drained (rx_carrier_drained),
     .cfg_retry_interval (cfg_retry_interval),
+    .cfg_ready          (cfg_ready),
     .retry_taken        (retry_taken),
     .credit_take        (credit_take),
     .link_state         (link_state),
@@ -533,6 +543,7 @@
     .ring_out_ready     (ring_out_ready),
     .ring_out_data      (ring_out_data),
     .cfg_retry_interval (cfg_retry_interval),
+    .cfg_ready          (cfg_ready),
     .status_event       (status_event),
     .link_up            (fab_link_up),
     .lanes_aligned      (lanes_aligned)
