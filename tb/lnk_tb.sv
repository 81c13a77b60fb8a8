`timescale 1ns/1fs
// ============================================================================
// lnk_tb.sv
// Self-checking top-level testbench of lnk_top
// ============================================================================

`ifndef LNK_DUT
`define LNK_DUT lnk_top
`endif

module lnk_tb;

  import lnk_pkg::*;
  import lnk_ref_pkg::*;
  import lnk_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string  test_name       = "workload";
  int     seed            = 1;
  real    core_period     = 1.0;
  real    far_ppm         = 0.0;
  real    channel_ns      = 8.0;
  real    watchdog_us     = 30.0;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real    far_period;
  real    ring_period     = 10.0;
  bit     clocks_on       = 0;
  logic   core_clk        = 1'b0;
  logic   far_clk         = 1'b0;
  logic   ring_clk        = 1'b0;
  longint core_cycle      = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.37);
    forever begin
      #(far_period / 2.0);
      far_clk = ~far_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(2.9);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) core_cycle++;

  // ===========================================================================
  // Resets and test inputs
  // ===========================================================================
  logic             core_rst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n   = '0;
  logic             ring_rst_n = 1'b0;
  logic             far_rst_n  = 1'b0;
  logic             test_mode  = 1'b0;
  logic             scan_en    = 1'b0;
  logic [15:0]      scan_in    = '0;
  logic [15:0]      scan_out;

  // ===========================================================================
  // DUT
  // ===========================================================================
  logic                   fab_link_up;
  logic [LANES-1:0]       rx_clk;
  logic [LANES-1:0][31:0] phy_rx_data;
  logic [LANES-1:0]       phy_rx_ctl;
  logic [LANES-1:0]       marker_soon;
  logic [LANES-1:0][31:0] phy_tx_data;
  logic [LANES-1:0]       phy_tx_ctl;

  logic         fab_tx_hdr_valid;
  logic         fab_tx_hdr_ready;
  logic [95:0]  fab_tx_hdr;
  logic         fab_tx_data_valid;
  logic         fab_tx_data_ready;
  logic [255:0] fab_tx_data;
  logic         fab_rx_hdr_valid;
  logic         fab_rx_hdr_ready;
  logic [95:0]  fab_rx_hdr;
  logic         fab_rx_data_valid;
  logic         fab_rx_data_ready;
  logic [255:0] fab_rx_data;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [31:0]  ring_out_data;

  `LNK_DUT dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_link_up       (fab_link_up),
    .rx_clk0           (rx_clk[0]),
    .rx_rst_n0         (rx_rst_n[0]),
    .phy_rx_data0      (phy_rx_data[0]),
    .phy_rx_ctl0       (phy_rx_ctl[0]),
    .rx_clk1           (rx_clk[1]),
    .rx_rst_n1         (rx_rst_n[1]),
    .phy_rx_data1      (phy_rx_data[1]),
    .phy_rx_ctl1       (phy_rx_ctl[1]),
    .rx_clk2           (rx_clk[2]),
    .rx_rst_n2         (rx_rst_n[2]),
    .phy_rx_data2      (phy_rx_data[2]),
    .phy_rx_ctl2       (phy_rx_ctl[2]),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n3         (rx_rst_n[3]),
    .phy_rx_data3      (phy_rx_data[3]),
    .phy_rx_ctl3       (phy_rx_ctl[3]),
    .rx_clk4           (rx_clk[4]),
    .rx_rst_n4         (rx_rst_n[4]),
    .phy_rx_data4      (phy_rx_data[4]),
    .phy_rx_ctl4       (phy_rx_ctl[4]),
    .rx_clk5           (rx_clk[5]),
    .rx_rst_n5         (rx_rst_n[5]),
    .phy_rx_data5      (phy_rx_data[5]),
    .phy_rx_ctl5       (phy_rx_ctl[5]),
    .rx_clk6           (rx_clk[6]),
    .rx_rst_n6         (rx_rst_n[6]),
    .phy_rx_data6      (phy_rx_data[6]),
    .phy_rx_ctl6       (phy_rx_ctl[6]),
    .rx_clk7           (rx_clk[7]),
    .rx_rst_n7         (rx_rst_n[7]),
    .phy_rx_data7      (phy_rx_data[7]),
    .phy_rx_ctl7       (phy_rx_ctl[7]),
    .phy_tx_data0      (phy_tx_data[0]),
    .phy_tx_ctl0       (phy_tx_ctl[0]),
    .phy_tx_data1      (phy_tx_data[1]),
    .phy_tx_ctl1       (phy_tx_ctl[1]),
    .phy_tx_data2      (phy_tx_data[2]),
    .phy_tx_ctl2       (phy_tx_ctl[2]),
    .phy_tx_data3      (phy_tx_data[3]),
    .phy_tx_ctl3       (phy_tx_ctl[3]),
    .phy_tx_data4      (phy_tx_data[4]),
    .phy_tx_ctl4       (phy_tx_ctl[4]),
    .phy_tx_data5      (phy_tx_data[5]),
    .phy_tx_ctl5       (phy_tx_ctl[5]),
    .phy_tx_data6      (phy_tx_data[6]),
    .phy_tx_ctl6       (phy_tx_ctl[6]),
    .phy_tx_data7      (phy_tx_data[7]),
    .phy_tx_ctl7       (phy_tx_ctl[7]),
    .fab_tx_hdr_valid  (fab_tx_hdr_valid),
    .fab_tx_hdr_ready  (fab_tx_hdr_ready),
    .fab_tx_hdr        (fab_tx_hdr),
    .fab_tx_data_valid (fab_tx_data_valid),
    .fab_tx_data_ready (fab_tx_data_ready),
    .fab_tx_data       (fab_tx_data),
    .fab_rx_hdr_valid  (fab_rx_hdr_valid),
    .fab_rx_hdr_ready  (fab_rx_hdr_ready),
    .fab_rx_hdr        (fab_rx_hdr),
    .fab_rx_data_valid (fab_rx_data_valid),
    .fab_rx_data_ready (fab_rx_data_ready),
    .fab_rx_data       (fab_rx_data),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Lanes and far end
  // ===========================================================================
  lanes_t           far_tx_lanes;
  lanes_t           far_rx_lanes;
  logic [LANES-1:0] far_rx_valid;
  logic [LANES-1:0] far_rx_stale;
  logic             far_link_up;
  logic             far_aligned;
  logic [11:0]      far_events;

  logic             far_tx_hdr_valid;
  logic             far_tx_hdr_ready;
  logic [95:0]      far_tx_hdr;
  logic             far_tx_data_valid;
  logic             far_tx_data_ready;
  logic [255:0]     far_tx_data;
  logic             far_rx_hdr_valid;
  logic             far_rx_hdr_ready;
  logic [95:0]      far_rx_hdr;
  logic             far_rx_data_valid;
  logic             far_rx_data_ready;
  logic [255:0]     far_rx_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lnk_phy_lane #(.LANE(lane)) u_lane (
      .far_clk      (far_clk),
      .far_tx_word  (far_tx_lanes[lane]),
      .rx_clk       (rx_clk[lane]),
      .rx_data      (phy_rx_data[lane]),
      .rx_ctl       (phy_rx_ctl[lane]),
      .marker_soon  (marker_soon[lane]),
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .tx_data      (phy_tx_data[lane]),
      .tx_ctl       (phy_tx_ctl[lane]),
      .far_rx_valid (far_rx_valid[lane]),
      .far_rx_word  (far_rx_lanes[lane]),
      .far_rx_stale (far_rx_stale[lane])
    );

    initial begin
      wait (channel_set);
      u_lane.core_period   = core_period;
      u_lane.far_period    = far_period;
      u_lane.rx_period     = core_period * (1.0 + lane_settings[lane].ppm * 1.0e-6);
      u_lane.rx_phase      = core_period * real'($urandom_range(999)) / 1000.0;
      u_lane.skew_to_dut   = lane_settings[lane].to_dut;
      u_lane.skew_to_far   = lane_settings[lane].to_far;
      u_lane.channel_delay = channel_ns;
      u_lane.start         = 1;
    end
  end

  // Stale words clear their lane, as a lane reset does
  lnk_far_end #(.NAME("far end"), .RX_DIRECTION(TO_FAR)) far (
    .clk            (far_clk),
    .rst_n          (far_rst_n),
    .link_up        (far_link_up),
    .tx_lanes       (far_tx_lanes),
    .rx_valid       (far_rx_valid),
    .rx_lanes       (far_rx_lanes),
    .lane_clear     (far_rx_valid & far_rx_stale),
    .tx_hdr_valid   (far_tx_hdr_valid),
    .tx_hdr_ready   (far_tx_hdr_ready),
    .tx_hdr         (far_tx_hdr),
    .tx_data_valid  (far_tx_data_valid),
    .tx_data_ready  (far_tx_data_ready),
    .tx_data        (far_tx_data),
    .rx_hdr_valid   (far_rx_hdr_valid),
    .rx_hdr_ready   (far_rx_hdr_ready),
    .rx_hdr         (far_rx_hdr),
    .rx_data_valid  (far_rx_data_valid),
    .rx_data_ready  (far_rx_data_ready),
    .rx_data        (far_rx_data),
    .retry_interval (8'h40),
    .status_event   (far_events),
    .lanes_aligned  (far_aligned)
  );

  // ===========================================================================
  // Fabric, ring and pin monitors
  // ===========================================================================
  longint far_cycle;
  assign far_cycle = far.cycle;

  lnk_fabric_agent #(.NAME("DUT fabric"), .SEND_DIRECTION(TO_FAR), .ASYNC_READY(1)) dut_fabric (
    .clk           (core_clk),
    .in_reset      (!core_rst_n),
    .link_up       (fab_link_up),
    .cycle         (core_cycle),
    .tx_hdr_valid  (fab_tx_hdr_valid),
    .tx_hdr_ready  (fab_tx_hdr_ready),
    .tx_hdr        (fab_tx_hdr),
    .tx_data_valid (fab_tx_data_valid),
    .tx_data_ready (fab_tx_data_ready),
    .tx_data       (fab_tx_data),
    .rx_hdr_valid  (fab_rx_hdr_valid),
    .rx_hdr_ready  (fab_rx_hdr_ready),
    .rx_hdr        (fab_rx_hdr),
    .rx_data_valid (fab_rx_data_valid),
    .rx_data_ready (fab_rx_data_ready),
    .rx_data       (fab_rx_data)
  );

  lnk_fabric_agent #(.NAME("far fabric"), .SEND_DIRECTION(TO_DUT), .ASYNC_READY(0)) far_fabric (
    .clk           (far_clk),
    .in_reset      (!far_rst_n),
    .link_up       (far_link_up),
    .cycle         (far_cycle),
    .tx_hdr_valid  (far_tx_hdr_valid),
    .tx_hdr_ready  (far_tx_hdr_ready),
    .tx_hdr        (far_tx_hdr),
    .tx_data_valid (far_tx_data_valid),
    .tx_data_ready (far_tx_data_ready),
    .tx_data       (far_tx_data),
    .rx_hdr_valid  (far_rx_hdr_valid),
    .rx_hdr_ready  (far_rx_hdr_ready),
    .rx_hdr        (far_rx_hdr),
    .rx_data_valid (far_rx_data_valid),
    .rx_data_ready (far_rx_data_ready),
    .rx_data       (far_rx_data)
  );

  bit monitor_on = 0;

  lnk_tx_monitor pins (
    .clk       (core_clk),
    .enabled   (monitor_on && core_rst_n),
    .cycle     (core_cycle),
    .data      (phy_tx_data),
    .ctl       (phy_tx_ctl),
    .hdr_valid (fab_tx_hdr_valid && core_rst_n),
    .hdr_ready (fab_tx_hdr_ready),
    .hdr       (fab_tx_hdr)
  );

  lnk_ring_agent ring (
    .clk       (ring_clk),
    .in_reset  (!ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_ready  (ring_in_ready),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_ready (ring_out_ready),
    .out_data  (ring_out_data)
  );

  // ===========================================================================
  // Link watch
  // ===========================================================================
  // The DUT may drop its link only after its own reset or a far-end restart
  bit  drop_allowed = 0;
  bit  watch_link   = 0;
  bit  link_was_up  = 0;
  int  link_drops   = 0;

  always @(posedge core_clk) begin
    if (watch_link && core_rst_n) begin
      if (link_was_up && !fab_link_up) begin
        link_drops++;
        if (!drop_allowed) bench_error("DUT dropped fab_link_up with no restart of either end");
      end
      link_was_up = fab_link_up;
    end else begin
      link_was_up = 0;
    end
  end

  // Traffic must keep moving while both ends are up and nothing stalls
  bit     progress_on    = 0;
  longint progress_limit = 4000;

  always @(posedge core_clk) begin
    if (progress_on && fab_link_up && far_link_up) begin
      if (dut_fabric.sending && !far_fabric.stall && outstanding(TO_FAR) > 0 &&
          far.cycle - far_fabric.last_receive_cycle > progress_limit) begin
        bench_error("no progress from the DUT to the far end");
        far_fabric.last_receive_cycle = far.cycle;
      end
      if (far_fabric.sending && !dut_fabric.stall && outstanding(TO_DUT) > 0 &&
          core_cycle - dut_fabric.last_receive_cycle > progress_limit) begin
        bench_error("no progress from the far end to the DUT");
        dut_fabric.last_receive_cycle = core_cycle;
      end
    end
  end

  // ===========================================================================
  // Channel settings and run steps
  // ===========================================================================
  typedef struct {
    real to_dut;
    real to_far;
    real ppm;
  } lane_setting_t;

  lane_setting_t lane_settings [LANES];
  bit            channel_set = 0;

  function automatic real pick(real low, real high);
    return low + (high - low) * real'($urandom_range(1_000_000)) / 1.0e6;
  endfunction

  function automatic int other_lane(int lane);
    return (lane + 1 + $urandom_range(LANES - 2)) % LANES;
  endfunction

  // Skews spread over the full range, with one lane at each end of it
  function automatic void set_channel(real skew, real ppm_limit);
    int early_lane;
    int late_lane;
    int slow_lane;
    int fast_lane;
    int far_early;
    int far_late;
    void'($value$plusargs("skew_ns=%f", skew));
    early_lane = $urandom_range(LANES - 1);
    late_lane  = other_lane(early_lane);
    slow_lane  = $urandom_range(LANES - 1);
    fast_lane  = other_lane(slow_lane);
    far_early  = $urandom_range(LANES - 1);
    far_late   = other_lane(far_early);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_settings[lane].to_dut = lane == early_lane ? 0.0 : lane == late_lane ? skew : pick(0.0, skew);
      lane_settings[lane].to_far = lane == far_early ? 0.0 : lane == far_late ? skew : pick(0.0, skew);
      lane_settings[lane].ppm    = lane == slow_lane ? -ppm_limit : lane == fast_lane ? ppm_limit :
                                   pick(-ppm_limit, ppm_limit);
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link(real limit_ns, string what);
    real started;
    started = $realtime;
    while (!(fab_link_up === 1'b1 && far_link_up === 1'b1) && $realtime - started < limit_ns)
      @(posedge core_clk);
    if (!(fab_link_up === 1'b1 && far_link_up === 1'b1))
      bench_error($sformatf("link not up within %0.0f ns %s", limit_ns, what));
    else
      bench_note($sformatf("link up %s", what));
  endtask

  // All resets asserted from time zero, released one domain at a time
  task automatic start_bench();
    void'($value$plusargs("far_ppm=%f", far_ppm));
    far_period  = core_period * (1.0 + far_ppm * 1.0e-6);
    channel_set = 1;
    for (int lane = 0; lane < LANES; lane++)
      bench_note($sformatf("lane %0d: skew %5.3f ns to the DUT, %5.3f ns to the far end, %4.0f ppm",
                           lane, lane_settings[lane].to_dut, lane_settings[lane].to_far,
                           lane_settings[lane].ppm));
    bench_note($sformatf("far end clock %4.0f ppm", far_ppm));
    #0;
    clocks_on   = 1;
    #(25.3);
    ring_rst_n = 1'b1;
    #(3.1);
    rx_rst_n   = '1;
    #(2.2);
    core_rst_n = 1'b1;
    #(4.7);
    far_rst_n  = 1'b1;
    dut_fabric.enabled = 1;
    far_fabric.enabled = 1;
    ring.enabled       = 1;
    monitor_on         = 1;
    watch_link         = 1;
  endtask

  task automatic traffic(int mix, int send_permille, int ready_permille);
    dut_fabric.mix            = mix;
    far_fabric.mix            = mix;
    dut_fabric.send_permille  = send_permille;
    far_fabric.send_permille  = send_permille;
    dut_fabric.ready_permille = ready_permille;
    far_fabric.ready_permille = ready_permille;
    dut_fabric.sending        = 1;
    far_fabric.sending        = 1;
  endtask

  // Stops new transfers and waits until every one sent has arrived
  task automatic drain(real limit_ns);
    real started;
    dut_fabric.sending = 0;
    far_fabric.sending = 0;
    dut_fabric.stall   = 0;
    far_fabric.stall   = 0;
    dut_fabric.ready_permille = 1000;
    far_fabric.ready_permille = 1000;
    started = $realtime;
    while ((outstanding(TO_FAR) > 0 || outstanding(TO_DUT) > 0) && $realtime - started < limit_ns)
      core_cycles(16);
    if (outstanding(TO_FAR) > 0 || outstanding(TO_DUT) > 0)
      bench_note($sformatf("far end: state %0d, %0d unacknowledged, %0d header and %0d data credits, %0d headers and %0d carriers queued to send, %0d and %0d held, retry wait %0d",
                           far.state, far.unacked, far.header_credits, far.data_credits,
                           far.tx_header_queue.size(), far.tx_carrier_queue.size(),
                           far.rx_header_queue.size() + far.phantom_headers,
                           far.rx_carrier_queue.size() + far.phantom_carriers, far.retry_wait));
    if (outstanding(TO_FAR) > 0)
      bench_error($sformatf("%0d headers and carriers from the DUT never reached the far end",
                            outstanding(TO_FAR)));
    if (outstanding(TO_DUT) > 0)
      bench_error($sformatf("%0d headers and carriers from the far end never reached the DUT",
                            outstanding(TO_DUT)));
  endtask

  // The far end does not judge the DUT's stream until the link is back up.
  // The DUT's transmit queues get room first, so that its readies are high
  // with valid offered as the reset asserts.
  task automatic dut_reset(int cycles);
    drop_allowed = 1;
    partner_resetting[TO_FAR] = 1;
    restart_expected[TO_FAR] = 1;
    dut_fabric.send_permille = 0;
    core_cycles(40);
    dut_fabric.send_permille = 1000;
    core_cycles(1);
    #(pick(0.05, 0.95));
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #(pick(0.05, 0.95));
    core_rst_n = 1'b1;
  endtask

  // Returns once both ends have dropped their link, or after a limit
  task automatic restart_far_link();
    int waited;
    drop_allowed = 1;
    restart_expected[TO_DUT] = 1;
    far.restart_request = 1;
    waited = 0;
    while ((far_link_up || fab_link_up) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic settle_after_restart();
    wait_link(6000.0, "after the restart");
    partner_resetting = '{0, 0};
    drop_allowed      = 0;
    dut_fabric.last_receive_cycle = core_cycle;
    far_fabric.last_receive_cycle = far.cycle;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  `include "lnk_tb_runs.svh"

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed * 7919 + test_name.len()));
    crc_build();
    if (!crc_self_test()) bench_error("CRC-16 of \"123456789\" is not 29B1");
    bench_note($sformatf("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));

    run_test();
    finish_bench();
  end

  initial begin
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  // The first error ends the run soon after, with its context printed
  initial begin
    wait (error_count > 0);
    #(500.0);
    finish_bench();
  end

  // Spread of each marker's arrival over the lanes at the DUT pins
  function automatic real pin_skew();
    real worst;
    int  markers;
    worst   = 0.0;
    markers = 64;
    `define LNK_LANE_MARKERS(N) \
      if (g_lane[N].u_lane.marker_times.size() < markers) markers = g_lane[N].u_lane.marker_times.size();
    `LNK_LANE_MARKERS(0) `LNK_LANE_MARKERS(1) `LNK_LANE_MARKERS(2) `LNK_LANE_MARKERS(3)
    `LNK_LANE_MARKERS(4) `LNK_LANE_MARKERS(5) `LNK_LANE_MARKERS(6) `LNK_LANE_MARKERS(7)
    `undef LNK_LANE_MARKERS
    for (int index = 0; index < markers; index++) begin
      real times [LANES];
      real early;
      real late;
      times = '{g_lane[0].u_lane.marker_times[index], g_lane[1].u_lane.marker_times[index],
                g_lane[2].u_lane.marker_times[index], g_lane[3].u_lane.marker_times[index],
                g_lane[4].u_lane.marker_times[index], g_lane[5].u_lane.marker_times[index],
                g_lane[6].u_lane.marker_times[index], g_lane[7].u_lane.marker_times[index]};
      early = times[0];
      late  = times[0];
      foreach (times[lane]) begin
        if (times[lane] < early) early = times[lane];
        if (times[lane] > late)  late  = times[lane];
      end
      if (late - early > worst) worst = late - early;
    end
    return worst;
  endfunction

  task automatic finish_bench();
    report();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
