--- a/tb/lnk_far_end.sv
+++ b/tb/lnk_far_end.sv
@@ -71,6 +71,8 @@
   bit     lose_first_sequenced_rx = 0;    // partner flits lost in INIT_GOT likewise, Inits with acknowledge 0 kept
   bit     data_flits_only         = 0;    // carriers in all-data flits alone, headers held back
   longint retry_from              = -1;   // one retry request from this partner flit, counted from link up
+  bit     corrupt_first_up        = 0;    // own first flit after going up
+  bit     quiet_hold              = 0;    // partner flits ignored, as in the quiet time
 
   // ===========================================================================
   // Statistics
@@ -360,7 +362,7 @@
 
     if (retry_due) begin
       retry_due   = 0;
-      retry_timer = 4 * int'(retry_interval);
+      retry_timer = interval_cycles(retry_interval);
       retries_sent++;
       retry_requests_sent++;
       events[10]  = 1;
@@ -473,6 +475,11 @@
       flit = corrupt(flit);
       injected_tx++;
       corrupted_in_flight[1 - RX_DIRECTION]++;
+    end else if (corrupt_first_up && state == LINK_UP) begin
+      corrupt_first_up = 0;
+      flit = corrupt(flit);
+      injected_tx++;
+      corrupted_in_flight[1 - RX_DIRECTION]++;
     end else if (take_corruption(1, category)) begin
       flit = corrupt(flit);
       injected_tx++;
@@ -995,7 +1002,7 @@
           injected_rx++;
         end
 
-        if (cycle < quiet_until) begin
+        if (cycle < quiet_until || quiet_hold) begin
           if (!pending.injected && !flit_crc_good(pending.flit) && corrupted_in_flight[RX_DIRECTION] > 0)
             corrupted_in_flight[RX_DIRECTION]--;
         end else begin
--- a/tb/lnk_phy_lane.sv
+++ b/tb/lnk_phy_lane.sv
@@ -122,6 +122,18 @@
     marker_soon <= to_dut_count > 1 && is_control(to_dut_word[(to_dut_read + 1) % SLOTS], CODE_MARKER);
   end
 
+  // Only while the DUT's core is in reset, which ignores the received words.
+  // The words in flight toward the DUT are dropped, because a shorter channel
+  // would otherwise hold them back until enough skip words had been removed.
+  function automatic void change_channel(real delay, real to_dut, real to_far, real period);
+    to_dut_read   = to_dut_write;
+    to_dut_count  = 0;
+    channel_delay = delay;
+    skew_to_dut   = to_dut;
+    skew_to_far   = to_far;
+    rx_period     = period;
+  endfunction
+
   // ===========================================================================
   // DUT to far end
   // ===========================================================================
--- a/tb/lnk_ref_pkg.sv
+++ b/tb/lnk_ref_pkg.sv
@@ -394,4 +394,18 @@
     return word[32] && word[7:0] == code;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Retry request interval, release 1.2
+  // ---------------------------------------------------------------------------
+  localparam logic [7:0] INTERVAL_DEFAULT = 8'h40;
+  localparam int         INTERVAL_FLOOR   = 16;
+
+  function automatic int interval_units(logic [7:0] value);
+    return int'(value) < INTERVAL_FLOOR ? INTERVAL_FLOOR : int'(value);
+  endfunction
+
+  function automatic int interval_cycles(logic [7:0] value);
+    return 4 * interval_units(value);
+  endfunction
+
 endpackage
--- a/tb/lnk_ref_top.sv
+++ b/tb/lnk_ref_top.sv
@@ -177,7 +177,7 @@
   lanes_t      tx_lanes;
   logic [11:0] status_event;
   logic        lanes_aligned;
-  logic [7:0]  config_shadow;
+  logic [7:0]  cfg_retry_interval;
   logic        engine_tx_hdr_ready;
   logic        engine_tx_data_ready;
 
@@ -207,7 +207,7 @@
     .rx_data_valid  (fab_rx_data_valid),
     .rx_data_ready  (fab_rx_data_ready),
     .rx_data        (fab_rx_data),
-    .retry_interval (config_shadow),
+    .retry_interval (cfg_retry_interval),
     .status_event   (status_event),
     .lanes_aligned  (lanes_aligned)
   );
@@ -235,24 +235,65 @@
   logic [11:0] status_pending;
   logic [31:0] in_words [$];
   logic [31:0] out_words [$];
-  logic        config_write;
-  logic [7:0]  config_value;
   logic        in_ready_register;
 
   // Readies fall with the reset and not at the next edge
   assign ring_in_ready = in_ready_register && ring_rst_sync_n;
 
   always @(posedge core_clk) begin
-    if (!core_rst_sync_n) begin
-      config_shadow = 8'h40;
-    end else if (config_write) begin
-      config_shadow = config_value;
-      config_write  = 0;
-    end
     status_pending = status_pending | status_event | {4'd0, lane_overflow};
     lane_overflow  = '0;
   end
 
+  // ===========================================================================
+  // CONFIG handshake, release 1.2
+  // ===========================================================================
+  logic       node_request;
+  logic [1:0] ask_ring;
+  logic [1:0] ack_ring;
+  logic [1:0] request_core;
+  logic       config_ack;
+  logic       config_ask;
+  logic       config_loaded;
+  logic [1:0] ring_running;
+  logic       config_load;
+  logic       config_idle;
+  logic       ring_running_seen;
+  logic       quiet_over;
+
+  assign config_load       = request_core[1] && !config_ack;
+  assign config_idle       = !node_request && !ack_ring[1];
+  assign ring_running_seen = ring_running[1];
+
+  // Each side's reset clears only its own half
+  always @(posedge core_clk) begin
+    if (!core_rst_sync_n) begin
+      request_core       <= '0;
+      config_ack         <= 1'b0;
+      config_ask         <= 1'b0;
+      config_loaded      <= 1'b0;
+      cfg_retry_interval <= INTERVAL_DEFAULT;
+    end else begin
+      request_core  <= {request_core[0], node_request};
+      config_ack    <= request_core[1];
+      config_loaded <= ring_running_seen && (config_loaded || config_load);
+      config_ask    <= !ring_running_seen || !(config_loaded || config_load);
+      if (config_load) cfg_retry_interval <= config_register[7:0];
+    end
+    ring_running <= {ring_running[0], ring_rst_sync_n};
+  end
+
+  // The quiet time ends once, after its count and with the value loaded or
+  // the ring node in reset, and a later ring reset does not restart it
+  always @(posedge core_clk) begin
+    if (!core_rst_sync_n)
+      quiet_over <= 1'b0;
+    else if (u_engine.cycle >= u_engine.quiet_until && (config_loaded || !ring_running_seen))
+      quiet_over <= 1'b1;
+  end
+
+  always @* u_engine.quiet_hold = !quiet_over;
+
   function automatic logic [31:0] register_read(logic [7:0] address);
     case (address)
       8'h00:   return 32'h4C4E_4B01;
@@ -266,19 +307,28 @@
   always @(posedge ring_clk) begin
     if (!ring_rst_sync_n) begin
       config_register = 32'h40;
+      node_request   <= 1'b0;
+      ask_ring       <= '0;
+      ack_ring       <= '0;
       status_register = '0;
       in_words.delete();
       out_words.delete();
       in_ready_register <= 1'b0;
       ring_out_valid    <= 1'b0;
     end else begin
+      bit config_written;
+      config_written = 0;
+      ask_ring <= {ask_ring[0], config_ask};
+      ack_ring <= {ack_ring[0], config_ack};
       if (ring_out_valid && ring_out_ready) void'(out_words.pop_front());
       if (ring_in_valid && ring_in_ready) in_words.push_back(ring_in_data);
 
       status_register = status_register | status_pending;
       status_pending  = '0;
 
-      if (in_words.size() == 2) begin
+      // A CONFIG write waits on the input side for the handshake to end
+      if (in_words.size() == 2 && !(in_words[0][31:30] == 2'd1 && in_words[0][29:16] == 14'h0001 &&
+                                    !config_idle)) begin
         logic [31:0] command;
         logic [31:0] data;
         command = in_words.pop_front();
@@ -292,8 +342,7 @@
             end else if (command[31:30] == 2'd1) begin
               if (command[23:16] == 8'h01) begin
                 config_register = {24'd0, data[7:0]};
-                config_value    = data[7:0];
-                config_write    = 1;
+                config_written  = 1;
               end else if (command[23:16] == 8'h02) begin
                 status_register = status_register & ~data[11:0];
               end
@@ -307,6 +356,12 @@
         out_words.push_back(data);
       end
 
+      if (config_written || (config_idle && ask_ring[1])) begin
+        node_request <= 1'b1;
+      end else if (ack_ring[1]) begin
+        node_request <= 1'b0;
+      end
+
       in_ready_register <= out_words.size() <= 2 && in_words.size() < 2;
       ring_out_valid <= out_words.size() > 0;
       ring_out_data  <= out_words.size() > 0 ? out_words[0] : '0;
@@ -314,9 +369,10 @@
   end
 
   initial begin
-    config_write   = 0;
-    status_pending = '0;
-    config_shadow  = 8'h40;
+    status_pending     = '0;
+    cfg_retry_interval = INTERVAL_DEFAULT;
+    ring_running       = '0;
+    quiet_over         = 1'b0;
   end
 
 endmodule
--- a/tb/lnk_ring_agent.sv
+++ b/tb/lnk_ring_agent.sv
@@ -21,6 +21,7 @@
     logic [31:0] command;
     logic [31:0] data;
     logic [31:0] mask;
+    bit          config_write;
   } frame_t;
 
   bit          enabled        = 0;
@@ -28,9 +29,25 @@
   int          frames_out     = 0;
   frame_t      expected [$];
   logic [31:0] last_data;
+  logic [31:0] data_out [$];
   logic [31:0] words [$];
   int          reset_edges    = 0;
 
+  // CONFIG writes offered, and those executed by the node as seen at the
+  // end of the first cycle in which the response's command word is valid
+  typedef struct {
+    logic [7:0] value;
+    real        time_ns;
+  } config_event_t;
+
+  config_event_t config_responses [$];
+  logic [7:0]    response_value;
+  real           response_time;
+  real           response_wait;
+  real         data_taken [$];
+  int          words_taken    = 0;
+  bit          command_seen   = 0;
+
   function automatic logic [31:0] command(logic [1:0] operation, int hops, logic [7:0] address);
     return {operation, 6'(hops), address, 16'd0};
   endfunction
@@ -45,6 +62,7 @@
     frame.command = command_word;
     frame.data    = data;
     frame.mask    = 32'hFFFF_FFFF;
+    frame.config_write = operation == OP_WRITE && hops == 0 && command_word[23:16] == ADDR_CONFIG;
     if (operation inside {OP_WRITE, OP_READ}) begin
       if (hops != 0) begin
         frame.command[29:24] = hops - 6'd1;
@@ -97,25 +115,50 @@
 
   // Called as a reset ends, between clock edges, so the request is
   // present in the first cycle after it
+  // Frames sent later can come out before wait_idle returns, so the
+  // response is picked by its place in the order
   task automatic read_at_release(logic [7:0] address, logic [31:0] value, string what);
     logic [31:0] data;
+    int          place;
+    place = data_out.size() + expected.size();
     send(command(OP_READ, 0, address), 32'd0);
     in_valid = 1'b1;
     in_data  = send_queue[0];
     wait_idle();
-    data = last_data;
+    data = data_out.size() > place ? data_out[place] : 32'hx;
     if (data !== value)
       bench_error($sformatf("ring: %s read %h at release, expected %h", what, data, value));
   endtask
 
+  // Called as a reset ends, so the command word is offered in the first
+  // cycle after it
+  task automatic write_at_release(logic [7:0] address, logic [31:0] data);
+    send(command(OP_WRITE, 0, address), data);
+    in_valid = 1'b1;
+    in_data  = send_queue[0];
+    wait_idle();
+  endtask
+
   always @(posedge clk) begin
     reset_edges = in_reset ? reset_edges + 1 : 0;
+
+    if (enabled && !in_reset && out_valid && words.size() == 0 && !command_seen) begin
+      command_seen = 1;
+      if (expected.size() > 0 && expected[0].config_write) begin
+        response_value = expected[0].data[7:0];
+        response_time  = $realtime;
+        response_wait  = data_taken.size() > 0 ? $realtime - data_taken[0] : -1.0;
+        config_responses.push_back('{response_value, response_time});
+      end
+    end
+
     if (enabled && reset_edges > 1) begin
       if (in_ready)  bench_error("ring: in_ready high in reset");
       if (out_valid) bench_error("ring: out_valid high in reset");
     end
 
     if (enabled && !in_reset && out_valid && out_ready) begin
+      command_seen = 0;
       words.push_back(out_data);
       if (words.size() == 2) begin
         frame_t want;
@@ -129,13 +172,23 @@
                                   want.command, want.data));
         end
         last_data = words[1];
+        data_out.push_back(words[1]);
         words.delete();
+        if (data_taken.size() > 0) void'(data_taken.pop_front());
       end
     end
-    if (in_reset) words.delete();
+    if (in_reset) begin
+      words.delete();
+      data_taken.delete();
+      words_taken  = 0;
+      command_seen = 0;
+    end
     out_ready <= enabled && $urandom_range(999) < ready_permille;
 
-    if (in_valid && in_ready && !in_reset) void'(send_queue.pop_front());
+    if (in_valid && in_ready && !in_reset) begin
+      void'(send_queue.pop_front());
+      if (words_taken++ % 2 == 1) data_taken.push_back($realtime);
+    end
     in_valid <= send_queue.size() > 0;
     in_data  <= send_queue.size() > 0 ? send_queue[0] : 32'd0;
   end
--- a/tb/lnk_tb.sv
+++ b/tb/lnk_tb.sv
@@ -236,6 +236,10 @@
       u_lane.channel_delay = channel_ns;
       u_lane.start         = 1;
     end
+
+    always @(channel_changed)
+      u_lane.change_channel(channel_ns, lane_settings[lane].to_dut, lane_settings[lane].to_far,
+                            core_period * (1.0 + lane_settings[lane].ppm * 1.0e-6));
   end
 
   // Stale words clear their lane, as a lane reset does
@@ -373,6 +377,31 @@
   end
 
   // ===========================================================================
+  // Reset releases
+  // ===========================================================================
+  real core_release  = 0.0;
+  real ring_release  = 0.0;
+  int  core_releases = 0;
+  int  ring_releases = 0;
+
+  // The first cycle after a reset follows the second edge after its release
+  always @(posedge core_rst_n) begin
+    repeat (test_mode ? 1 : 2) @(posedge core_clk);
+    if (core_rst_n) begin
+      core_release = $realtime;
+      core_releases++;
+    end
+  end
+
+  always @(posedge ring_rst_n) begin
+    repeat (test_mode ? 1 : 2) @(posedge ring_clk);
+    if (ring_rst_n) begin
+      ring_release = $realtime;
+      ring_releases++;
+    end
+  end
+
+  // ===========================================================================
   // Channel settings and run steps
   // ===========================================================================
   typedef struct {
@@ -383,6 +412,7 @@
 
   lane_setting_t lane_settings [LANES];
   bit            channel_set = 0;
+  event          channel_changed;
 
   function automatic real pick(real low, real high);
     return low + (high - low) * real'($urandom_range(1_000_000)) / 1.0e6;
--- a/tb/lnk_tb_runs.svh
+++ b/tb/lnk_tb_runs.svh
@@ -654,7 +654,7 @@
 
     ring_reset();
     ring.read_at_release(ADDR_CONFIG, 32'h40, "CONFIG after a ring reset");
-    measure_retry_interval(128, "after a ring reset following one write");
+    measure_retry_interval(256, "after a ring reset following one write");
 
     ring.write(ADDR_CONFIG, 32'h18);
     ring.write(ADDR_CONFIG, 32'h30);
@@ -662,9 +662,9 @@
     core_cycles(200);
     ring_reset();
     ring.read_at_release(ADDR_CONFIG, 32'h40, "CONFIG after a ring reset");
-    measure_retry_interval(192, "after a ring reset following two writes");
+    measure_retry_interval(256, "after a ring reset following two writes");
 
-    // Core reset alone: the shadow returns to its default, the ring keeps its value
+    // Core reset alone: the core loads CONFIG again
     ring.write(ADDR_CONFIG, 32'h28);
     core_cycles(200);
     dut_fabric.send_permille = 1000;
@@ -673,7 +673,7 @@
     wait (!probe_at_release);
     settle_after_restart();
     core_cycles(300);
-    measure_retry_interval(256, "after a core reset");
+    measure_retry_interval(160, "after a core reset");
     ring.write(ADDR_CONFIG, 32'h10);
     core_cycles(200);
     measure_retry_interval(64, "at the minimum interval");
@@ -701,9 +701,11 @@
   endtask
 
   // A ring access in the first ring cycle after a core reset ends
+  logic [31:0] probe_config = 32'h28;
+
   always @(posedge core_rst_n) begin
     if (probe_at_release) begin
-      ring.read_at_release(ADDR_CONFIG, 32'h28, "CONFIG as a core reset ends");
+      ring.read_at_release(ADDR_CONFIG, probe_config, "CONFIG as a core reset ends");
       probe_at_release = 0;
     end
   end
@@ -950,24 +952,659 @@
   endtask
 
   // ===========================================================================
+  // Retry interval after resets (ECO 1)
+  // ===========================================================================
+  // The interval in use shows only as the spacing of the DUT's retry requests
+  // at its pins. A gap follows the interval in use when the request that
+  // opens it was decided, and a request reaches the pins up to REQUEST_LAG
+  // cycles after that. A change is therefore placed to within one gap.
+  localparam int     REQUEST_LAG   = 32;
+  localparam int     GAP_TOLERANCE = 6;
+  localparam int     FIRST_REQUEST = 128;
+  localparam longint NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  bit     fabric_probe     = 0;
+  int     fabric_probes    = 0;
+  longint link_rise_cycle  = 0;
+  bit     ring_reset_at_up = 0;
+
+  // A header offered in the first cycle after a core reset is not taken
+  always @(core_releases) begin
+    if (fabric_probe) begin
+      @(posedge core_clk);
+      if (fab_tx_hdr_valid !== 1'b1)
+        bench_error("no header offered in the first cycle after a core reset");
+      if (fab_tx_hdr_ready !== 1'b0 || fab_tx_data_ready !== 1'b0)
+        bench_error("transmit ready high in the first cycle after a core reset");
+      fabric_probes++;
+    end
+  end
+
+  always @(posedge fab_link_up) begin
+    link_rise_cycle  = core_cycle;
+    ring_reset_at_up = !ring_rst_n;
+  end
+
+  // Bounds from the first cycle after a reset, in ns
+  function automatic real core_reset_bound();
+    return 4.0 * ring_period + 5.0 * core_period + 2.0;
+  endfunction
+
+  function automatic real ring_reset_bound();
+    return 3.0 * ring_period + 4.0 * core_period + 1.0;
+  endfunction
+
+  // Core cycle that ends at least the given time from now
+  function automatic longint cycle_after(real delay_ns);
+    return core_cycle + longint'($ceil(delay_ns / core_period));
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Scenario steps
+  // ---------------------------------------------------------------------------
+  // A scenario starts the bench when run alone, and otherwise follows the
+  // scenario before it in the same run
+  task automatic scenario_start(string name, real skew, real ppm);
+    bench_note($sformatf("scenario %s", name));
+    if (!clocks_on) begin
+      far_ppm = pick(-ppm, ppm);
+      set_channel(skew, ppm);
+      link_and_traffic(MIX_RANDOM, 700, 900);
+    end else begin
+      dut_fabric.transfer_limit = 0;
+      far_fabric.transfer_limit = 0;
+      traffic(MIX_RANDOM, 700, 900);
+    end
+    progress_on         = 0;
+    ring.ready_permille = 1000;
+    core_cycles(300);
+  endtask
+
+  task automatic core_reset_flags();
+    drop_allowed              = 1;
+    partner_resetting[TO_FAR] = 1;
+    restart_expected[TO_FAR]  = 1;
+    dut_fabric.send_permille  = 1000;
+  endtask
+
+  task automatic core_reset_assert();
+    core_reset_flags();
+    @(posedge core_clk);
+    #(pick(0.05, 0.95));
+    core_rst_n = 1'b0;
+  endtask
+
+  // Returns in the first cycle after the release
+  task automatic core_reset_release(bit ring_probe, logic [31:0] config_value = 32'h40);
+    int releases_before;
+    releases_before = core_releases;
+    @(posedge core_clk);
+    #(pick(0.05, 0.95));
+    probe_config     = config_value;
+    probe_at_release = ring_probe;
+    fabric_probe     = 1;
+    core_rst_n       = 1'b1;
+    while (core_releases == releases_before) @(posedge core_clk);
+  endtask
+
+  task automatic ring_reset_assert();
+    @(posedge ring_clk);
+    #(pick(0.5, 9.5));
+    ring_rst_n = 1'b0;
+  endtask
+
+  task automatic ring_reset_release(bit probe);
+    int releases_before;
+    releases_before = ring_releases;
+    @(posedge ring_clk);
+    #(pick(0.5, 9.5));
+    ring_rst_n = 1'b1;
+    if (probe) ring.read_at_release(ADDR_CONFIG, 32'h40, "CONFIG as a ring reset ends");
+    while (ring_releases == releases_before) @(posedge ring_clk);
+  endtask
+
+  // The far end loses every retry request, so the DUT stays in one retry
+  // wait and repeats its request at the interval in use
+  task automatic hold_retry_wait();
+    far.corrupt_rx[CAT_RETRY]    = 1000;
+    far.corrupt_tx[CAT_PROTOCOL] = 1;
+  endtask
+
+  task automatic end_retry_wait(int settle_cycles);
+    far.corrupt_rx[CAT_RETRY]    = 0;
+    far.corrupt_tx[CAT_PROTOCOL] = 0;
+    core_cycles(settle_cycles);
+  endtask
+
+  // A new retry wait, so that no gap spans a change of the interval. A
+  // lower interval written in the middle of a gap leaves that gap's length
+  // open.
+  task automatic check_new_wait(logic [7:0] value, int gaps, string what);
+    int     first;
+    longint limit;
+    first = pins.retry_cycles.size();
+    hold_retry_wait();
+    limit = core_cycle + (gaps + 1) * interval_cycles(value) + 600;
+    while (pins.retry_cycles.size() < first + gaps + 1 && core_cycle < limit) core_cycles(4);
+    if (pins.retry_cycles.size() < first + gaps + 1)
+      bench_error($sformatf("too few retry requests %s", what));
+    else
+      check_gaps(pins.retry_cycles[first], NEVER, interval_cycles(value), gaps, what);
+    end_retry_wait(interval_cycles(value) + 150);
+  endtask
+
+  // Waits for the given number of gaps that start at or after from_cycle
+  task automatic wait_gaps_after(longint from_cycle, int gaps, int limit_cycles);
+    longint limit;
+    limit = core_cycle + limit_cycles;
+    while (gaps_since(from_cycle) < gaps && core_cycle < limit) core_cycles(4);
+  endtask
+
+  function automatic int gaps_since(longint from_cycle);
+    int gaps;
+    gaps = 0;
+    for (int index = 1; index < pins.retry_cycles.size(); index++)
+      if (pins.retry_cycles[index - 1] >= from_cycle) gaps++;
+    return gaps;
+  endfunction
+
+  // Gaps that start at or after from_cycle and end at or before until_cycle
+  function automatic void check_gaps(longint from_cycle, longint until_cycle, int cycles, int minimum,
+                                     string what);
+    int    gaps;
+    int    wrong;
+    int    spacing;
+    string spacings;
+    gaps     = 0;
+    wrong    = 0;
+    spacings = "";
+    for (int index = 1; index < pins.retry_cycles.size(); index++) begin
+      if (pins.retry_cycles[index - 1] >= from_cycle && pins.retry_cycles[index] <= until_cycle) begin
+        spacing  = int'(pins.retry_cycles[index] - pins.retry_cycles[index - 1]);
+        spacings = {spacings, $sformatf(" %0d", spacing)};
+        gaps++;
+        if (spacing > cycles + GAP_TOLERANCE || spacing < cycles - GAP_TOLERANCE) wrong++;
+      end
+    end
+    bench_note($sformatf("retry requests%s cycles apart %s", spacings, what));
+    if (wrong > 0)
+      bench_error($sformatf("retry requests not %0d cycles apart %s", cycles, what));
+    else if (gaps < minimum)
+      bench_error($sformatf("%0d retry gaps seen %s, %0d needed", gaps, what, minimum));
+  endfunction
+
+  // Called in the first cycle after a core reset. The far end corrupts its
+  // first flit once up and loses the DUT's retry requests, so the spacing
+  // from link up shows the interval that the link came up with. Looser than
+  // at the rise itself: the corrupted flit reaches the DUT one round trip
+  // after link up, which is why the first request may come up to
+  // FIRST_REQUEST cycles late. The retry wait stays open for the caller to
+  // end.
+  task automatic check_link_up_interval(logic [7:0] value, int gaps, string what);
+    int     first;
+    longint limit;
+    limit = core_cycle + 500;
+    while (far_link_up && core_cycle < limit) @(posedge core_clk);
+    far.corrupt_first_up      = 1;
+    far.corrupt_rx[CAT_RETRY] = 1000;
+    first = pins.retry_cycles.size();
+    settle_after_restart();
+
+    limit = core_cycle + (gaps + 2) * interval_cycles(value) + 500;
+    while (pins.retry_cycles.size() < first + gaps + 1 && core_cycle < limit) core_cycles(4);
+    if (far.corrupt_first_up) begin
+      bench_error($sformatf("far end never corrupted its first flit after going up %s", what));
+      far.corrupt_first_up = 0;
+    end else if (pins.retry_cycles.size() < first + gaps + 1) begin
+      bench_error($sformatf("too few retry requests after link up %s", what));
+    end else begin
+      bench_note($sformatf("first retry request %0d cycles after link up %s",
+                           pins.retry_cycles[first] - link_rise_cycle, what));
+      if (pins.retry_cycles[first] - link_rise_cycle > FIRST_REQUEST)
+        bench_error($sformatf("first retry request more than %0d cycles after link up %s", FIRST_REQUEST, what));
+      check_gaps(pins.retry_cycles[first], NEVER, interval_cycles(value), gaps, {"from link up ", what});
+    end
+  endtask
+
+  // ===========================================================================
+  // eco_core_reset
+  // ===========================================================================
+  // Looser than the bound: a load within 4 R + 5 C + 2 ns of the release is
+  // seen only as the interval at link up, which is at least 128 C later.
+  // The third value is below the floor of 16 units.
+  task automatic eco_core_reset();
+    logic [7:0] values [3];
+    int         probes_before;
+    scenario_start("eco_core_reset", tolerated_skew, 300.0);
+    probes_before = fabric_probes;
+
+    values = '{8'h18, 8'h24, 8'h0C};
+    foreach (values[index]) begin
+      ring.write(ADDR_CONFIG, values[index]);
+      core_cycles(100);
+      core_reset_assert();
+      core_cycles(20 + $urandom_range(20));
+      core_reset_release(1, values[index]);
+      check_link_up_interval(values[index], 2, $sformatf("after a core reset with CONFIG at %0h", values[index]));
+      end_retry_wait(interval_cycles(values[index]) + 200);
+    end
+    if (fabric_probes - probes_before != 3)
+      bench_error($sformatf("%0d of 3 core releases probed", fabric_probes - probes_before));
+  endtask
+
+  // ===========================================================================
+  // eco_ring_reset
+  // ===========================================================================
+  // One retry wait at 16 units runs through a ring reset. Gaps that end
+  // before the reset keep 16 units, and gaps that start once the bound and
+  // the request lag have passed have 64. Looser than the bound by up to one
+  // gap of 64 C, which is how far a change can hide inside a gap.
+  task automatic eco_ring_reset();
+    int     first;
+    longint reset_cycle;
+    longint due_cycle;
+    int     spacing;
+    scenario_start("eco_ring_reset", tolerated_skew, 300.0);
+    ring.write(ADDR_CONFIG, 8'h10);
+    core_cycles(200);
+
+    first = pins.retry_cycles.size();
+    hold_retry_wait();
+    wait_gaps_after(core_cycle, 3, 1500);
+
+    reset_cycle = core_cycle;
+    ring_reset_assert();
+    repeat (3) @(posedge ring_clk);
+    ring_reset_release(1);
+    due_cycle = cycle_after(ring_release + ring_reset_bound() - $realtime) + REQUEST_LAG;
+    wait_gaps_after(due_cycle, 3, 2500);
+
+    check_gaps(pins.retry_cycles[first], reset_cycle, 64, 2, "ahead of a ring reset");
+    check_gaps(due_cycle, NEVER, 256, 3, "after a ring reset");
+    for (int index = first + 1; index < pins.retry_cycles.size(); index++) begin
+      spacing = int'(pins.retry_cycles[index] - pins.retry_cycles[index - 1]);
+      if (pins.retry_cycles[index] > reset_cycle && pins.retry_cycles[index - 1] < due_cycle &&
+          (spacing < 64 - GAP_TOLERANCE || spacing > 256 + GAP_TOLERANCE))
+        bench_error($sformatf("retry gap of %0d cycles across a ring reset", spacing));
+    end
+    end_retry_wait(400);
+  endtask
+
+  // ===========================================================================
+  // eco_both_resets
+  // ===========================================================================
+  // The node sends 64 units again after the later reset to end. That
+  // transfer changes nothing, so only the 64 units from link up are seen.
+  task automatic eco_both_resets();
+    int probes_before;
+    scenario_start("eco_both_resets", tolerated_skew, 300.0);
+    probes_before = fabric_probes;
+
+    // Together
+    ring.write(ADDR_CONFIG, 8'h18);
+    core_cycles(200);
+    core_reset_flags();
+    @(posedge core_clk);
+    #(pick(0.05, 0.95));
+    ring_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    core_cycles(40);
+    @(posedge core_clk);
+    #(pick(0.05, 0.95));
+    fabric_probe = 1;
+    ring_rst_n   = 1'b1;
+    core_rst_n   = 1'b1;
+    ring.read_at_release(ADDR_CONFIG, 32'h40, "CONFIG as both resets end");
+    check_link_up_interval(8'h40, 1, "after both resets together");
+    end_retry_wait(50);
+
+    // Ring reset first, core reset inside it and ending later
+    ring.write(ADDR_CONFIG, 8'h30);
+    core_cycles(200);
+    ring_reset_assert();
+    core_cycles(100);
+    core_reset_assert();
+    core_cycles(200);
+    ring_reset_release(1);
+    core_cycles(100);
+    core_reset_release(1, 32'h40);
+    check_link_up_interval(8'h40, 1, "after a core reset that outlasts a ring reset");
+    end_retry_wait(50);
+
+    // Core reset first, ring reset inside it and ending once the link is up
+    ring.write(ADDR_CONFIG, 8'h30);
+    core_cycles(200);
+    core_reset_assert();
+    core_cycles(50);
+    ring_reset_assert();
+    core_cycles(100);
+    core_reset_release(0);
+    check_link_up_interval(8'h40, 1, "after a core reset inside a ring reset");
+    if (!ring_reset_at_up) bench_error("ring reset ended before the link came up");
+    ring_reset_release(1);
+    end_retry_wait(300);
+    if (fabric_probes - probes_before != 3)
+      bench_error($sformatf("%0d of 3 core releases probed", fabric_probes - probes_before));
+  endtask
+
+  // ===========================================================================
+  // eco_write_in_transfer
+  // ===========================================================================
+  // Writes offered at 0 to 4 R after a ring reset meet the node's transfer
+  // of 64 units. Each written value must hold once its response has
+  // appeared. Looser than the bound: the transfer's request is not seen, so
+  // the execution is bounded from the reset as the ring reset's bound plus
+  // 9 R.
+  task automatic eco_write_in_transfer();
+    logic [7:0] values [5];
+    int         waited;
+    real        executed;
+    scenario_start("eco_write_in_transfer", tolerated_skew, 300.0);
+    ring.write(ADDR_CONFIG, 8'h18);
+    core_cycles(200);
+
+    values = '{8'h14, 8'h1C, 8'h10, 8'h22, 8'h16};
+    waited = 0;
+    foreach (values[index]) begin
+      ring_reset_assert();
+      repeat (3) @(posedge ring_clk);
+      ring_reset_release(0);
+      repeat (index) @(posedge ring_clk);
+      ring.write(ADDR_CONFIG, values[index]);
+      executed = ring.response_time - ring_period;
+      if (ring.response_wait > 2.5 * ring_period) waited++;
+      bench_note($sformatf("CONFIG write %0d R after a ring reset executed %0.1f ns after it, %0.1f ns from its data word to its response",
+                           index, executed - ring_release, ring.response_wait));
+      if (executed - ring_release > ring_reset_bound() + 9.0 * ring_period + 0.001)
+        bench_error($sformatf("CONFIG write %0d R after a ring reset executed %0.1f ns after it",
+                              index, executed - ring_release));
+      core_cycles(REQUEST_LAG);
+      check_new_wait(values[index], 2, $sformatf("after a write %0d R behind a ring reset", index));
+    end
+    if (waited == 0) bench_error("no CONFIG write waited for the transfer of a ring reset");
+
+    // Behind the core's own transfer after a core reset
+    ring.write(ADDR_CONFIG, 8'h30);
+    core_cycles(100);
+    core_reset_assert();
+    core_cycles(30);
+    core_reset_release(0);
+    repeat (2) @(posedge ring_clk);
+    ring.write(ADDR_CONFIG, 8'h1C);
+    bench_note($sformatf("CONFIG write 2 R after a core reset, %0.1f ns from its data word to its response",
+                         ring.response_wait));
+    check_link_up_interval(8'h1C, 2, "after a write behind the transfer of a core reset");
+    end_retry_wait(300);
+  endtask
+
+  // ===========================================================================
+  // eco_long_core_reset
+  // ===========================================================================
+  // Looser than the bound: the load within 3 C of the release is seen only
+  // as the interval at link up.
+  task automatic eco_long_core_reset();
+    real started;
+    real passed;
+    scenario_start("eco_long_core_reset", tolerated_skew, 300.0);
+    ring.write(ADDR_CONFIG, 8'h18);
+    core_cycles(200);
+
+    core_reset_assert();
+    started = $realtime;
+    core_cycles(400);
+    ring.write(ADDR_CONFIG, 8'h2C);
+    if (ring.response_wait > 2.5 * ring_period)
+      bench_error($sformatf("CONFIG write during a core reset waited %0.1f ns", ring.response_wait));
+
+    // Frames for other nodes, a forwarded write and reads still pass
+    passed = $realtime;
+    ring.send(ring.command(OP_READ, 2, ADDR_CONFIG), 32'h0);
+    ring.send(ring.command(OP_WRITE, 1, ADDR_CONFIG), 32'h77);
+    ring.send(ring.command(OP_READ, 0, ADDR_ID), 32'h0);
+    ring.send(ring.command(OP_RESPONSE, 4, ADDR_CONFIG), 32'h1234);
+    ring.wait_idle(30);
+    bench_note($sformatf("four frames through the node in %0.0f ns during the core reset", $realtime - passed));
+    ring.check_read(ADDR_CONFIG, 32'h2C, '1, "CONFIG during a core reset");
+
+    while ($realtime - started < 1500.0) core_cycles(50);
+    core_reset_release(1, 32'h2C);
+    bench_note($sformatf("core reset held %0.0f ns", $realtime - started));
+    check_link_up_interval(8'h2C, 2, "after a write during a long core reset");
+    end_retry_wait(interval_cycles(8'h2C) + 200);
+  endtask
+
+  // ===========================================================================
+  // eco_core_in_ring_reset
+  // ===========================================================================
+  // The link comes up on 64 units with the ring node in reset. The retry
+  // wait then runs across the end of the ring reset, where the node sends
+  // 64 again, and a write takes effect after it.
+  task automatic eco_core_in_ring_reset();
+    int     first;
+    longint from_cycle;
+    scenario_start("eco_core_in_ring_reset", tolerated_skew, 300.0);
+    ring.write(ADDR_CONFIG, 8'h18);
+    core_cycles(200);
+
+    ring_reset_assert();
+    core_cycles(50);
+    core_reset_assert();
+    core_cycles(30);
+    first = pins.retry_cycles.size();
+    core_reset_release(0);
+    check_link_up_interval(8'h40, 1, "with the ring node in reset");
+    if (!ring_reset_at_up) bench_error("link came up only after the ring reset ended");
+
+    ring_reset_release(1);
+    from_cycle = cycle_after(ring_release + ring_reset_bound() - $realtime) + REQUEST_LAG;
+    wait_gaps_after(from_cycle, 1, 1000);
+    check_gaps(pins.retry_cycles[first], NEVER, 256, 2, "across the end of the ring reset");
+    end_retry_wait(400);
+
+    ring.write(ADDR_CONFIG, 8'h14);
+    core_cycles(REQUEST_LAG);
+    check_new_wait(8'h14, 2, "after the ring reset and a write");
+  endtask
+
+  // ===========================================================================
+  // eco_core_reset_handshake
+  // ===========================================================================
+  // The core reset asserts at offsets after the response of a write appears,
+  // which is when the node raises its request, over the four-phase cycle.
+  task automatic eco_core_reset_handshake();
+    real        offsets [6];
+    logic [7:0] value;
+    scenario_start("eco_core_reset_handshake", tolerated_skew, 300.0);
+
+    offsets = '{0.3, 2.5, 11.0, 24.0, 45.0, 60.0};
+    foreach (offsets[index]) begin
+      value = 8'h11 + 8'(2 * index);
+      ring.send(ring.command(OP_WRITE, 0, ADDR_CONFIG), value);
+      @(posedge ring_out_valid);
+      #(offsets[index]);
+      core_reset_flags();
+      core_rst_n = 1'b0;
+      ring.wait_idle();
+      core_cycles(20);
+      core_reset_release(1, value);
+      check_link_up_interval(value, 2, $sformatf("after a core reset %0.1f ns into a handshake", offsets[index]));
+      end_retry_wait(50);
+    end
+    core_cycles(200);
+  endtask
+
+  // ===========================================================================
+  // eco_ring_reset_handshake
+  // ===========================================================================
+  // The response has left the node 2 R after it appeared, so a ring reset
+  // from then on loses no frame. A new retry wait, started once the ring
+  // reset's bound and the request lag have passed, must show 64 units.
+  task automatic eco_ring_reset_handshake();
+    real        offsets [4];
+    int         drops_before;
+    logic [7:0] value;
+    scenario_start("eco_ring_reset_handshake", tolerated_skew, 300.0);
+    drops_before = link_drops;
+
+    offsets = '{21.0, 32.0, 45.0, 64.0};
+    foreach (offsets[index]) begin
+      value = 8'h14 + 8'(4 * index);
+      ring.send(ring.command(OP_WRITE, 0, ADDR_CONFIG), value);
+      @(posedge ring_out_valid);
+      #(offsets[index]);
+      if (ring.expected.size() != 0) bench_error("response still in the node at the ring reset");
+      ring_rst_n = 1'b0;
+      repeat (3) @(posedge ring_clk);
+      ring_reset_release(1);
+      while ($realtime < ring_release + ring_reset_bound()) @(posedge core_clk);
+      core_cycles(REQUEST_LAG);
+      check_new_wait(8'h40, 1, $sformatf("after a ring reset %0.1f ns into a handshake", offsets[index]));
+    end
+    if (link_drops != drops_before) bench_error("link dropped at a ring reset");
+  endtask
+
+  // ===========================================================================
+  // eco_write_race
+  // ===========================================================================
+  // A write is offered at steps of 10 ns around the end of a core reset. It
+  // executes ahead of the core's transfer, in the cycle that would raise it,
+  // or waits for it. The written value must hold from link up in every case.
+  task automatic eco_write_race();
+    logic [7:0] value;
+    real        released;
+    real        executed;
+    int         waited;
+    int         direct;
+    int         probes_before;
+    scenario_start("eco_write_race", tolerated_skew, 300.0);
+    ring.write(ADDR_CONFIG, 8'h28);
+    core_cycles(200);
+    probes_before = fabric_probes;
+
+    waited = 0;
+    direct = 0;
+    for (int step = 0; step < 8; step++) begin
+      real offset;
+      offset = 10.0 * step - 35.0;
+      value  = 8'h11 + 8'(2 * step);
+      core_reset_assert();
+      core_cycles(60);
+      @(posedge core_clk);
+      #(pick(0.05, 0.95));
+      fabric_probe = 1;
+      if (offset < 0.0) begin
+        ring.send(ring.command(OP_WRITE, 0, ADDR_CONFIG), value);
+        #(-offset);
+        core_rst_n = 1'b1;
+        released   = $realtime;
+      end else begin
+        core_rst_n = 1'b1;
+        released   = $realtime;
+        #(offset);
+        ring.send(ring.command(OP_WRITE, 0, ADDR_CONFIG), value);
+      end
+      ring.wait_idle();
+      executed = ring.response_time - ring_period;
+      if (ring.response_wait > 2.5 * ring_period) waited++;
+      else direct++;
+      bench_note($sformatf("write offered %0.0f ns from the core release, executed %0.1f ns after it, waited %0.1f ns",
+                           offset, executed - released, ring.response_wait - 2.0 * ring_period));
+      check_link_up_interval(value, 2, $sformatf("after a write offered %0.0f ns from a core release", offset));
+      end_retry_wait(50);
+    end
+    bench_note($sformatf("%0d writes executed directly, %0d waited for the core's transfer", direct, waited));
+    if (direct == 0 || waited == 0)
+      bench_error("the writes did not cover both sides of the core's transfer");
+    if (fabric_probes - probes_before != 8)
+      bench_error($sformatf("%0d of 8 core releases probed", fabric_probes - probes_before));
+    core_cycles(200);
+  endtask
+
+  // ===========================================================================
+  // eco_e1
+  // ===========================================================================
+  // Shortest channel and no skew, so the link comes up as early as it can.
+  // Within a run the channel is changed during the core reset, when the
+  // DUT ignores the words in flight.
+  task automatic eco_e1();
+    if (!clocks_on) channel_ns = 0.0;
+    scenario_start("eco_e1", 0.0, 0.0);
+    ring.write(ADDR_CONFIG, 8'h18);
+    core_cycles(200);
+
+    core_reset_assert();
+    core_cycles(20);
+    if (channel_ns != 0.0) begin
+      channel_ns = 0.0;
+      set_channel(0.0, 0.0);
+      -> channel_changed;
+      core_cycles(10);
+    end
+    core_reset_release(1, 32'h18);
+    check_link_up_interval(8'h18, 4, "after a core reset on the shortest channel");
+    end_retry_wait(interval_cycles(8'h18) + 200);
+  endtask
+
+  // ===========================================================================
   // Dispatch and summary
   // ===========================================================================
+  // The scenarios of release 1.2 run after the base scenario of an entry,
+  // or alone under their own names, and the run drains once at the end
   task automatic run_test();
+    bit scenarios;
+    scenarios = 0;
     case (test_name)
-      "workload":    run_workload();
-      "skew_ppm":    run_skew_ppm(tolerated_skew, 12000);
-      "crc_errors":  run_crc_errors();
-      "credits":     run_credits();
-      "core_reset":  run_core_reset();
-      "lane_reset":  run_lane_reset();
-      "ring":        run_ring();
-      "latency":     run_latency();
-      "far_restart": run_far_restart();
-      "random":      run_random();
-      "replays":     run_replays();
-      "depth":       run_skew_ppm(tolerated_skew, 14000);
+      "workload":   run_workload();
+      "skew_ppm":   run_skew_ppm(tolerated_skew, 12000);
+      "crc_errors": run_crc_errors();
+      "credits":    run_credits();
+      "lane_reset": run_lane_reset();
+      "random":     run_random();
+      "replays":    run_replays();
+      "depth":      run_skew_ppm(tolerated_skew, 14000);
+      "core_reset": begin
+        scenarios   = 1;
+        watchdog_us = 45.0;
+        run_core_reset();
+        eco_core_reset();
+        eco_core_reset_handshake();
+        eco_e1();
+      end
+      "ring": begin
+        scenarios   = 1;
+        watchdog_us = 45.0;
+        run_ring();
+        eco_ring_reset();
+        eco_write_in_transfer();
+        eco_ring_reset_handshake();
+      end
+      "far_restart": begin
+        scenarios   = 1;
+        watchdog_us = 45.0;
+        run_far_restart();
+        eco_write_race();
+        eco_long_core_reset();
+      end
+      "latency": begin
+        scenarios   = 1;
+        watchdog_us = 45.0;
+        run_latency();
+        eco_both_resets();
+        eco_core_in_ring_reset();
+      end
+      "eco_core_reset":           eco_core_reset();
+      "eco_ring_reset":           eco_ring_reset();
+      "eco_both_resets":          eco_both_resets();
+      "eco_write_in_transfer":    eco_write_in_transfer();
+      "eco_long_core_reset":      eco_long_core_reset();
+      "eco_core_in_ring_reset":   eco_core_in_ring_reset();
+      "eco_core_reset_handshake": eco_core_reset_handshake();
+      "eco_ring_reset_handshake": eco_ring_reset_handshake();
+      "eco_write_race":           eco_write_race();
+      "eco_e1":                   eco_e1();
       default: bench_error($sformatf("unknown run %s", test_name));
     endcase
+    if (scenarios || test_name.substr(0, 3) == "eco_") drain(6000.0);
   endtask
 
   task automatic report();
