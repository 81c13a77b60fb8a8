// ============================================================================
// lnk_tb_runs.svh
// Runs of the top-level testbench, included in lnk_tb
// ============================================================================

  // Lane-to-lane skew that the DUT's elastic buffer depth tolerates (12
  // entries), in the channel ahead of the lane clocks
  real tolerated_skew   = 4.0;

  int lane_resets        = LANES;
  int latency_rounds     = 14;
  int random_steps       = 8;
  int far_restart_rounds = 8;
  bit probe_at_release   = 0;

  // ===========================================================================
  // Steps used by several runs
  // ===========================================================================
  task automatic link_and_traffic(int mix, int send_permille, int ready_permille);
    start_bench();
    traffic(mix, send_permille, ready_permille);
    wait_link(4000.0, "at start");
    progress_on = 1;
  endtask

  task automatic expect_done(string what, int remaining);
    if (remaining > 0) bench_error($sformatf("injection never happened: %s", what));
  endtask

  // Waits for the planned corruptions to happen, then for recovery
  task automatic inject_and_recover(string what, int recover_cycles);
    int waited;
    waited = 0;
    while (waited < 3000 && (far.corrupt_tx.sum() > 0 || far.corrupt_rx.sum() > 0)) begin
      core_cycles(8);
      waited += 8;
    end
    expect_done({what, " (far end to DUT)"}, far.corrupt_tx.sum());
    expect_done({what, " (DUT to far end)"}, far.corrupt_rx.sum());
    far.corrupt_tx = '{default: 0};
    far.corrupt_rx = '{default: 0};
    core_cycles(recover_cycles);
  endtask

  // Retry requests of the DUT are lost on the way, so it repeats them at
  // its configured interval, timed at its pins. A request waits for a flit
  // slot, a marker and a skip word, hence the tolerance.
  task automatic measure_retry_interval(int expected_cycles, string what);
    int     first;
    int     spacing;
    int     worst;
    longint limit;
    string  spacings;
    first = pins.retry_cycles.size();
    limit = core_cycle + 6 * expected_cycles + 1000;
    far.corrupt_rx[CAT_RETRY] = 1000;
    far.corrupt_tx[CAT_PROTOCOL] = 1;
    while (pins.retry_cycles.size() < first + 4 && core_cycle < limit)
      core_cycles(16);
    far.corrupt_rx[CAT_RETRY] = 0;
    worst    = 0;
    spacings = "";
    for (int index = first + 1; index < pins.retry_cycles.size(); index++) begin
      spacing  = int'(pins.retry_cycles[index] - pins.retry_cycles[index - 1]);
      spacings = {spacings, $sformatf(" %0d", spacing)};
      if (spacing > expected_cycles + worst) worst = spacing - expected_cycles;
      if (spacing < expected_cycles - worst) worst = expected_cycles - spacing;
    end
    bench_note($sformatf("retry requests%s cycles apart %s", spacings, what));
    if (pins.retry_cycles.size() < first + 3)
      bench_error($sformatf("too few retry requests seen %s", what));
    else if (worst > 6)
      bench_error($sformatf("retry requests not %0d cycles apart %s", expected_cycles, what));
    core_cycles(600);
  endtask

  // Retry waits of the DUT, counted at its pins as runs of requests with one
  // sequence number. Each needs an error injected toward the DUT.
  task automatic check_retry_episodes(int episodes_before, int injected_before, string what);
    int episodes;
    int injected;
    episodes = pins.retry_episodes - episodes_before;
    injected = far.injected_tx - injected_before;
    bench_note($sformatf("%0d retry waits of the DUT for %0d flits corrupted toward it %s",
                         episodes, injected, what));
    if (episodes > injected)
      bench_error($sformatf("DUT entered %0d retry waits for %0d errors %s", episodes, injected, what));
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================
  task automatic run_workload();
    longint start_cycle;
    longint accepted_start;
    longint acked_start;
    longint cycles;
    longint to_far;
    longint to_dut;

    // The far end runs slow by the 600 ppm that two ends can differ by
    far_ppm = 600.0;
    set_channel(tolerated_skew, 300.0);
    link_and_traffic(MIX_WORKLOAD, 1000, 1000);
    core_cycles(2500);

    start_cycle    = core_cycle;
    accepted_start = far.accepted_count;
    acked_start    = far.acked_count;
    core_cycles(10000);
    cycles = core_cycle - start_cycle;
    to_far = 2000 * (far.accepted_count - accepted_start) / cycles;
    to_dut = 2000 * (far.acked_count - acked_start) / cycles;
    bench_note($sformatf("half-flits per 1000 cycles: %0d DUT to far end, %0d far end to DUT",
                         to_far, to_dut));
    $display("FIGURE halfflit_rate_permille %0d", to_far < to_dut ? to_far : to_dut);
    drain(6000.0);
  endtask

  // ===========================================================================
  // skew_ppm, and depth with its own skew
  // ===========================================================================
  task automatic run_skew_ppm(real skew, int cycles);
    far_ppm = pick(-300.0, 300.0);
    set_channel(skew, 300.0);
    link_and_traffic(MIX_RANDOM, 850, 850);
    for (int phase = 0; phase < cycles / 2000; phase++) begin
      dut_fabric.send_permille  = 500 + $urandom_range(500);
      far_fabric.send_permille  = 500 + $urandom_range(500);
      dut_fabric.ready_permille = 400 + $urandom_range(600);
      far_fabric.ready_permille = 400 + $urandom_range(600);
      core_cycles(2000);
    end
    drain(6000.0);
  endtask

  // ===========================================================================
  // crc_errors
  // ===========================================================================
  task automatic run_crc_errors();
    int episodes_before;
    int injected_before;
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);
    link_and_traffic(MIX_RANDOM, 900, 900);
    core_cycles(1000);
    episodes_before = pins.retry_episodes;
    injected_before = far.injected_tx;

    far.corrupt_tx[CAT_PROTOCOL] = 1;
    inject_and_recover("protocol flit", 700);
    far.corrupt_tx[CAT_DATA] = 1;
    inject_and_recover("all-data flit", 700);
    far.corrupt_rx[CAT_PROTOCOL] = 1;
    inject_and_recover("protocol flit", 700);
    far.corrupt_rx[CAT_DATA] = 1;
    inject_and_recover("all-data flit", 700);

    // Retry requests lost, so the timers must repeat them
    far.corrupt_rx[CAT_PROTOCOL] = 1;
    far.corrupt_tx[CAT_RETRY]    = 1;
    inject_and_recover("retry request", 900);
    far.corrupt_tx[CAT_PROTOCOL] = 1;
    far.corrupt_rx[CAT_RETRY]    = 1;
    inject_and_recover("retry request", 900);

    // Replay starts lost
    far.corrupt_rx[CAT_DATA]   = 1;
    far.corrupt_rx[CAT_REPLAY] = 1;
    inject_and_recover("replay start", 900);
    far.corrupt_tx[CAT_DATA]   = 1;
    far.corrupt_tx[CAT_REPLAY] = 1;
    inject_and_recover("replay start", 900);

    // Replayed flits lost
    far.corrupt_rx[CAT_PROTOCOL]          = 1;
    far.corrupt_rx[CAT_DATA_REPLAYED]     = 1;
    inject_and_recover("replayed all-data flit", 900);
    far.corrupt_rx[CAT_DATA]              = 1;
    far.corrupt_rx[CAT_PROTOCOL_REPLAYED] = 1;
    inject_and_recover("replayed protocol flit", 900);
    far.corrupt_tx[CAT_PROTOCOL]          = 1;
    far.corrupt_tx[CAT_DATA_REPLAYED]     = 1;
    inject_and_recover("replayed all-data flit", 900);

    // Two errors crossing in opposite directions
    far.corrupt_tx[CAT_DATA]     = 1;
    far.corrupt_rx[CAT_PROTOCOL] = 1;
    inject_and_recover("crossing errors", 900);

    // Idle flits, with the traffic paused
    dut_fabric.sending = 0;
    far_fabric.sending = 0;
    core_cycles(600);
    far.corrupt_tx[CAT_IDLE] = 1;
    far.corrupt_rx[CAT_IDLE] = 1;
    inject_and_recover("idle flit", 600);
    traffic(MIX_RANDOM, 900, 900);
    core_cycles(1000);

    if (pins.kinds[KIND_REPLAY] == 0 || far.replays_sent == 0)
      bench_error("no replay seen in either direction");
    check_retry_episodes(episodes_before, injected_before, "over the injections");
    drain(6000.0);
  endtask

  // ===========================================================================
  // credits
  // ===========================================================================
  // The far end holds its headers and sends its carriers in all-data flits,
  // so its acknowledgements travel in the idle flits between them. The DUT
  // sends nothing of its own, and its credit returns fill its window of 128
  // unless it takes those idle acknowledgements.
  task automatic idle_acknowledgements(int transfers);
    longint sequenced_before;
    longint delivered_before;
    longint sequenced;
    longint delivered;
    int     carriers;

    carriers         = 4 * transfers;
    sequenced_before = pins.sequenced;
    delivered_before = delivered_carriers[TO_DUT];

    // The receive rules accept any in-order run of valid flits, whatever
    // template policy the sender follows, so the DUT must take all-data
    // flits back to back with no protocol flit among them.
    far.data_flits_only       = 1;
    far_fabric.mix            = MIX_CARRIERS;
    far_fabric.send_permille  = 150;
    far_fabric.transfer_limit = far_fabric.transfers_made + transfers;
    far_fabric.sending        = 1;

    // Slow takes spread the credit returns over more DUT flits
    dut_fabric.ready_permille     = 300;
    dut_fabric.last_receive_cycle = core_cycle;
    while (delivered_carriers[TO_DUT] - delivered_before < carriers &&
           core_cycle - dut_fabric.last_receive_cycle < 1500)
      core_cycles(16);

    sequenced = pins.sequenced - sequenced_before;
    delivered = delivered_carriers[TO_DUT] - delivered_before;
    bench_note($sformatf("%0d carriers delivered in all-data flits, their credits returned in %0d DUT flits with only idle flits to acknowledge them",
                         delivered, sequenced));
    if (sequenced <= REPLAY_WINDOW)
      bench_error($sformatf("DUT stopped after %0d credit returns with acknowledgements in idle flits alone",
                            sequenced));
    if (delivered != carriers)
      bench_error($sformatf("%0d of %0d carriers delivered with acknowledgements in idle flits alone",
                            delivered, carriers));

    far.data_flits_only       = 0;
    far_fabric.transfer_limit = 0;
    drain(4000.0);
  endtask

  task automatic run_credits();
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);
    start_bench();
    wait_link(4000.0, "at start");

    // Header credits: far-end fabric stalled, headers alone
    traffic(MIX_HEADERS, 1000, 1000);
    far_fabric.sending = 0;
    far_fabric.stall   = 1;
    far.peak_headers   = 0;
    core_cycles(1500);
    if (far.peak_headers != HDR_CREDITS)
      bench_error($sformatf("DUT stopped at %0d of %0d header credits", far.peak_headers, HDR_CREDITS));
    drain(4000.0);

    // Data credits, starting from empty far-end queues
    traffic(MIX_CARRIERS, 1000, 1000);
    far_fabric.sending = 0;
    far_fabric.stall   = 1;
    far.peak_carriers  = 0;
    core_cycles(1500);
    if (far.peak_carriers != DATA_CREDITS)
      bench_error($sformatf("DUT stopped at %0d of %0d data credits", far.peak_carriers, DATA_CREDITS));
    drain(4000.0);

    // Acknowledgements in idle flits alone
    idle_acknowledgements(80);

    // Replay window, with the far end holding back its acknowledgement
    traffic(MIX_WORKLOAD, 1000, 1000);
    far_fabric.sending      = 0;
    far.partner_window_peak = 0;
    far.hold_ack            = 1;
    core_cycles(1500);
    if (far.partner_window_peak != REPLAY_WINDOW)
      bench_error($sformatf("DUT stopped at %0d of %0d unacknowledged flits",
                            far.partner_window_peak, REPLAY_WINDOW));
    far.hold_ack = 0;
    core_cycles(800);

    // The DUT's own queues fill while its fabric stalls
    far_fabric.sending = 1;
    far_fabric.mix     = MIX_RANDOM;
    dut_fabric.stall   = 1;
    core_cycles(1500);
    dut_fabric.stall   = 0;
    progress_on        = 1;

    // Both fabrics stall and resume at random
    for (int step = 0; step < 8; step++) begin
      dut_fabric.stall = $urandom_range(2) == 0;
      far_fabric.stall = $urandom_range(2) == 0;
      far.hold_ack     = $urandom_range(3) == 0;
      core_cycles(300 + $urandom_range(300));
    end
    far.hold_ack = 0;
    drain(6000.0);
  endtask

  // ===========================================================================
  // Init handshake cases
  // ===========================================================================
  // Far cycles from the first intact Init of the far end to its marker, and
  // the time by which the reset ends ahead of that marker at the DUT pins
  int  stale_lead     = 46;
  real release_margin = 8.0;
  real reset_pulse    = 4.0;

  // After a core reset the DUT receives nothing until the next marker, so the
  // far end's Inits are lost until the DUT can come up just ahead of one. The
  // DUT is reset again as that marker leaves the far end, and is aligned
  // while Inits of the old handshake still arrive.
  task automatic stale_init_reset();
    longint marker;
    longint sequenced_before;
    real    earliest;
    real    arrival;
    real    released;
    real    up_time;
    int     restarts;

    progress_on              = 0;
    far_fabric.stall         = 1;
    far.corrupt_tx[CAT_INIT] = 1 << 30;
    dut_reset(20);
    core_cycles(4);
    marker = far.marker_ahead(2);
    while (far.cycle < marker - stale_lead) @(posedge far_clk);
    far.corrupt_tx[CAT_INIT] = 0;

    while (!fab_link_up && far.cycle < marker) @(posedge core_clk);
    if (!fab_link_up) bench_error("DUT not up ahead of the far end's marker");
    up_time          = $realtime;
    sequenced_before = pins.sequenced;
    while (far.marker_cycle != marker) @(posedge far_clk);

    earliest = lane_settings[0].to_dut;
    foreach (lane_settings[lane])
      if (lane_settings[lane].to_dut < earliest) earliest = lane_settings[lane].to_dut;
    arrival = far.marker_time + far.TX_DELAY * far_period + channel_ns + earliest;

    far.hold_on_restart = 1;
    restarts            = far.partner_restarts;
    restart_expected[TO_FAR] = 1;
    if (arrival - release_margin - reset_pulse > $realtime)
      #(arrival - release_margin - reset_pulse - $realtime);
    core_rst_n = 1'b0;
    #(reset_pulse);
    core_rst_n = 1'b1;
    released   = $realtime;
    bench_note($sformatf("DUT reset %0.1f ns after its link came up, %0d sequenced flits sent, marker at its pins %0.1f ns after the release",
                         released - reset_pulse - up_time, pins.sequenced - sequenced_before,
                         arrival - released));
    if (arrival - released < release_margin / 2.0)
      bench_error("far end's marker reached the DUT as its reset ended");

    while (!fab_link_up && $realtime - released < 4000.0) @(posedge core_clk);
    if (far.partner_restarts == restarts)
      bench_error("DUT raised fab_link_up on a stale Init, before the far end restarted");
    while (far.partner_restarts == restarts && $realtime - released < 4000.0) @(posedge core_clk);
    if (far.ack_init_at_restart <= marker)
      bench_error("no Init with acknowledge 1 followed the marker, so none was stale");
    if (pins.sequenced == sequenced_before || far.phantom_headers + far.phantom_carriers == 0)
      bench_error("far end held no traffic of the DUT when it restarted");
    settle_after_restart();

    // The DUT fills the far end's queues up to the Init it took
    core_cycles(600);
    far_fabric.stall    = 0;
    far.hold_on_restart = 0;
    progress_on         = 1;
    core_cycles(1000);
  endtask

  // One transfer is sent into the INIT_GOT of the DUT or of the far end, and
  // only idle flits follow it. The DUT's transfer is a header alone, because
  // its carrier can trail the header into a second flit, whose sequence gap
  // would reveal the loss without the retry wait.
  task automatic lost_flit_in_init_got(bit toward_dut);
    int     replays_before;
    int     retries_before;
    longint headers_before;
    longint carriers_before;
    int     direction;
    string  where;

    direction = toward_dut ? TO_DUT : TO_FAR;
    where     = toward_dut ? "toward the DUT" : "toward the far end";
    progress_on = 0;
    drain(4000.0);
    replays_before  = toward_dut ? far.replays_sent : pins.kinds[KIND_REPLAY];
    retries_before  = toward_dut ? pins.retry_cycles.size() : far.retries_sent;
    headers_before  = delivered_headers[direction];
    carriers_before = delivered_carriers[direction];

    if (toward_dut) begin
      restart_far_link();
      far.lose_first_sequenced_tx = 1;
      far_fabric.mix            = MIX_SINGLE;
      far_fabric.send_permille  = 1000;
      far_fabric.transfer_limit = far_fabric.transfers_made + 1;
      far_fabric.sending        = 1;
      while (!far_link_up) @(posedge core_clk);
      if (fab_link_up) bench_error("DUT came up ahead of the far end");
    end else begin
      far.lose_first_sequenced_rx = 1;
      dut_reset(10);
      dut_fabric.mix            = MIX_HEADERS;
      dut_fabric.send_permille  = 1000;
      dut_fabric.transfer_limit = dut_fabric.transfers_made + 1;
      dut_fabric.sending        = 1;
      while (!fab_link_up) @(posedge core_clk);
      if (far_link_up) bench_error("far end came up ahead of the DUT");
    end
    settle_after_restart();
    core_cycles(1200);

    bench_note($sformatf("flits lost in INIT_GOT %s: %0d", where,
                         toward_dut ? far.lost_ahead_tx : far.lost_ahead_rx));
    if (far.lose_first_sequenced_tx || far.lose_first_sequenced_rx)
      bench_error("no sequenced flit was lost in INIT_GOT");
    if (toward_dut && (pins.retry_cycles.size() == retries_before || pins.last_retry_seq != 8'd0))
      bench_error("DUT sent no retry request for sequence 0 after a loss in INIT_GOT");
    if (!toward_dut && far.retries_sent == retries_before)
      bench_error("far end sent no retry request after a loss in INIT_GOT");
    if ((toward_dut ? far.replays_sent : pins.kinds[KIND_REPLAY]) == replays_before)
      bench_error("no replay after a loss in INIT_GOT");
    if (toward_dut ? far.next_seq != 8'd1 : far.accepted_count != 1)
      bench_error($sformatf("more than one sequenced flit sent %s, so a gap could show the loss", where));
    if (delivered_headers[direction] - headers_before != 1 ||
        delivered_carriers[direction] - carriers_before != int'(toward_dut))
      bench_error($sformatf("%s: %0d headers and %0d carriers delivered for the transfer lost in INIT_GOT",
                            direction_name(direction), delivered_headers[direction] - headers_before,
                            delivered_carriers[direction] - carriers_before));

    far.lose_first_sequenced_tx = 0;
    far.lose_first_sequenced_rx = 0;
    dut_fabric.transfer_limit   = 0;
    far_fabric.transfer_limit   = 0;
    traffic(MIX_RANDOM, 900, 900);
    progress_on = 1;
  endtask

  // ===========================================================================
  // core_reset
  // ===========================================================================
  task automatic run_core_reset();
    int drops_before;
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);
    link_and_traffic(MIX_RANDOM, 1000, 900);
    core_cycles(1500);

    // Far-end fabric stalled with its queues full, then the DUT resets
    far_fabric.stall     = 1;
    far.hold_on_restart  = 1;
    core_cycles(900);
    if (far.rx_header_queue.size() < HDR_CREDITS && far.rx_carrier_queue.size() < DATA_CREDITS)
      bench_error("far-end queues did not fill before the reset");
    progress_on = 0;
    dut_reset(20 + $urandom_range(20));
    settle_after_restart();
    if (far.phantom_headers + far.phantom_carriers == 0)
      bench_error("far end offered its full credits after the restart");
    core_cycles(400);
    far_fabric.stall    = 0;
    far.hold_on_restart = 0;
    progress_on         = 1;
    core_cycles(2000);

    // A second reset in full flow
    progress_on = 0;
    dut_reset(5 + $urandom_range(40));
    settle_after_restart();
    progress_on = 1;
    core_cycles(1500);

    // A third reset with the DUT's fabric stalled, so that its receive data
    // buffer holds carriers and its read pointer is away from slot 0
    dut_fabric.stall = 1;
    core_cycles(500);
    progress_on = 0;
    dut_reset(10 + $urandom_range(20));
    dut_fabric.stall = 0;
    settle_after_restart();
    progress_on = 1;
    core_cycles(1200);

    // The far end restarts while the DUT holds traffic for its fabric
    dut_fabric.stall = 1;
    core_cycles(700);
    progress_on  = 0;
    drops_before = link_drops;
    restart_far_link();
    core_cycles(100);
    dut_fabric.stall = 0;
    settle_after_restart();
    if (link_drops == drops_before) bench_error("DUT kept fab_link_up through a far-end restart");
    progress_on = 1;
    core_cycles(2000);

    stale_init_reset();
    lost_flit_in_init_got(0);
    core_cycles(800);
    drain(6000.0);
  endtask

  // ===========================================================================
  // lane_reset
  // ===========================================================================
  // A lane reset is released two lane clock edges before a marker leaves
  // the PHY, so the DUT captures the marker at the third edge after the
  // release. The lane's reset synchronizer, and the synchronizer of the core
  // reset that it also resets, keep the elastic buffer's write side in reset
  // through that edge. The lanes can then align only on the next marker, 544
  // words later, and the DUT takes no flit before then. met is set when the
  // marker came at that edge.
  task automatic reset_ending_at_marker(int lane, output bit met);
    longint taken;
    longint limit;
    int     capture;

    rx_rst_n[lane] = 1'b0;
    core_cycles(200);
    taken = delivered_headers[TO_DUT] + delivered_carriers[TO_DUT];
    do begin
      @(posedge rx_clk[lane]);
      #(0.05);
    end while (!marker_soon[lane]);
    rx_rst_n[lane] = 1'b1;

    // Edge after the release at which the DUT captures the marker
    capture = 0;
    for (int count = 1; count <= 6 && capture == 0; count++) begin
      @(posedge rx_clk[lane]);
      #(0.05);
      if (phy_rx_ctl[lane] && phy_rx_data[lane][7:0] == CODE_MARKER) capture = count + 1;
    end
    met = capture == 3;

    core_cycles(400);
    if (met && delivered_headers[TO_DUT] + delivered_carriers[TO_DUT] != taken)
      bench_error($sformatf("DUT took flits within 400 cycles of a lane %0d reset whose release met a marker",
                            lane));

    limit = core_cycle + 1500;
    while (delivered_headers[TO_DUT] + delivered_carriers[TO_DUT] == taken && core_cycle < limit)
      core_cycles(16);
  endtask

  task automatic run_lane_reset();
    int order [LANES];
    bit met;
    int met_count;
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);
    link_and_traffic(MIX_RANDOM, 900, 900);
    core_cycles(1000);

    for (int lane = 0; lane < LANES; lane++) order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      int other;
      int swap;
      other        = $urandom_range(lane);
      swap         = order[lane];
      order[lane]  = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < lane_resets; index++) begin
      int lane;
      lane = order[index];
      #(pick(0.0, 1.0));
      rx_rst_n[lane] = 1'b0;
      #(pick(5.0, 30.0));
      rx_rst_n[lane] = 1'b1;
      bench_note($sformatf("lane %0d reset", lane));
      core_cycles(1500);
    end

    // Releases that meet a marker
    met_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reset_ending_at_marker(lane, met);
      met_count += met;
    end
    bench_note($sformatf("%0d of %0d lane resets released as a marker reached the lane", met_count, LANES));
    if (met_count == 0) bench_error("no lane reset was released as a marker reached the lane");
    if (link_drops != 0) bench_error("link dropped during lane resets");
    drain(6000.0);
  endtask

  // ===========================================================================
  // ring
  // ===========================================================================
  task automatic run_ring();
    logic [31:0] data;
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);
    link_and_traffic(MIX_RANDOM, 700, 900);
    core_cycles(600);

    // Registers after reset
    ring.check_read(ADDR_ID, 32'h4C4E_4B01, '1, "ID");
    ring.check_read(ADDR_CONFIG, 32'h40, '1, "CONFIG");
    ring.check_read(ADDR_LINK, 32'h3, '1, "LINK");
    ring.write(ADDR_STATUS, 32'hFFF);
    ring.check_read(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");

    // Frames for other nodes, and frames the node leaves alone
    ring.send(ring.command(OP_READ, 1, 8'h01), 32'h1234_5678);
    ring.send(ring.command(OP_WRITE, 5, 8'h01), 32'h0000_00AA);
    ring.send(ring.command(OP_WRITE, 63, 8'h7F), 32'hFFFF_FFFF);
    ring.send(ring.command(OP_NONE, 0, 8'h01), 32'h5555_AAAA);
    ring.send(ring.command(OP_NONE, 7, 8'h02), 32'h0F0F_0F0F);
    ring.send(ring.command(OP_RESPONSE, 0, 8'h01), 32'hCAFE_0001);
    ring.send(ring.command(OP_RESPONSE, 9, 8'h03), 32'hCAFE_0002);
    ring.send(ring.command(OP_READ, 0, 8'h09), 32'h1111_1111);
    ring.send(ring.command(OP_WRITE, 0, 8'hFF), 32'h2222_2222);
    ring.wait_idle();
    ring.check_read(ADDR_CONFIG, 32'h40, '1, "CONFIG after forwarded writes");

    // Events: CRC error and retry request, then clear one at a time
    far.corrupt_tx[CAT_PROTOCOL] = 1;
    inject_and_recover("protocol flit", 400);
    ring.check_read(ADDR_STATUS, 32'h600, 32'h600, "STATUS after a CRC error");
    ring.write(ADDR_STATUS, 32'h200);
    ring.check_read(ADDR_STATUS, 32'h400, 32'h600, "STATUS after clearing bit 9");
    ring.write(ADDR_STATUS, 32'h400);
    ring.check_read(ADDR_STATUS, 32'h000, 32'h600, "STATUS after clearing bit 10");

    // Retry interval from CONFIG, through ring resets after one and two writes
    measure_retry_interval(256, "at the default");
    ring.write(ADDR_CONFIG, 32'hABCD_0020);
    ring.check_read(ADDR_CONFIG, 32'h20, '1, "CONFIG written");
    core_cycles(200);
    measure_retry_interval(128, "after writing 0x20");

    ring_reset();
    ring.read_at_release(ADDR_CONFIG, 32'h40, "CONFIG after a ring reset");
    measure_retry_interval(128, "after a ring reset following one write");

    ring.write(ADDR_CONFIG, 32'h18);
    ring.write(ADDR_CONFIG, 32'h30);
    ring.check_read(ADDR_CONFIG, 32'h30, '1, "CONFIG after two writes");
    core_cycles(200);
    ring_reset();
    ring.read_at_release(ADDR_CONFIG, 32'h40, "CONFIG after a ring reset");
    measure_retry_interval(192, "after a ring reset following two writes");

    // Core reset alone: the shadow returns to its default, the ring keeps its value
    ring.write(ADDR_CONFIG, 32'h28);
    core_cycles(200);
    dut_fabric.send_permille = 1000;
    probe_at_release = 1;
    dut_reset(30);
    wait (!probe_at_release);
    settle_after_restart();
    core_cycles(300);
    measure_retry_interval(256, "after a core reset");
    ring.write(ADDR_CONFIG, 32'h10);
    core_cycles(200);
    measure_retry_interval(64, "at the minimum interval");

    // Lane reset and far-end restart events
    ring.write(ADDR_STATUS, 32'hFFF);
    rx_rst_n[3] = 1'b0;
    core_cycles(20);
    rx_rst_n[3] = 1'b1;
    core_cycles(1500);
    ring.check_read(ADDR_STATUS, 32'h100, 32'h100, "STATUS after a lane reset");
    ring.check_read(ADDR_LINK, 32'h3, '1, "LINK after a lane reset");
    restart_far_link();
    settle_after_restart();
    ring.check_read(ADDR_STATUS, 32'h800, 32'h800, "STATUS after a far-end restart");

    // Test mode bypasses the reset synchronizers, and the node still works
    drain(6000.0);
    test_mode = 1'b1;
    ring_reset();
    ring.read_at_release(ADDR_ID, 32'h4C4E_4B01, "ID in test mode");
    test_mode = 1'b0;
    ring_reset();
    ring.read_at_release(ADDR_ID, 32'h4C4E_4B01, "ID after test mode");
  endtask

  // A ring access in the first ring cycle after a core reset ends
  always @(posedge core_rst_n) begin
    if (probe_at_release) begin
      ring.read_at_release(ADDR_CONFIG, 32'h28, "CONFIG as a core reset ends");
      probe_at_release = 0;
    end
  end

  task automatic ring_reset();
    ring.wait_idle();
    @(posedge ring_clk);
    #(pick(0.5, 9.5));
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(pick(0.5, 9.5));
    ring_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // latency
  // ===========================================================================
  task automatic run_latency();
    longint target;
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);
    start_bench();
    dut_fabric.mix     = MIX_HEADERS;
    dut_fabric.sending = 1;
    dut_fabric.transfer_limit = 1;
    wait_link(4000.0, "at start");
    core_cycles(600);

    // Headers placed ahead of markers and skip words at every offset,
    // and at random phases in between
    for (int round = 0; round < latency_rounds; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: target = pins.last_marker_cycle + MARKER_DATA_WORDS + 2 - round % 14;
          1: target = pins.last_skip_cycle + SKIP_INTERVAL - round % 14;
          default: target = core_cycle + 20 + $urandom_range(40);
        endcase
        while (target < core_cycle + 16) target += kind == 1 ? SKIP_INTERVAL : MARKER_DATA_WORDS + 1;
        while (core_cycle < target) @(posedge core_clk);
        dut_fabric.transfer_limit++;
        core_cycles(16);
      end
    end
    core_cycles(100);

    bench_note($sformatf("%0d headers timed, worst %0d cycles", pins.latency_count, pins.latency_worst));
    for (int latency = 0; latency < 32; latency++)
      if (pins.latency_histogram[latency] > 0)
        bench_note($sformatf("  %2d cycles: %0d headers", latency, pins.latency_histogram[latency]));
    $display("FIGURE tx_latency_cycles %0d", pins.latency_worst);
    if (pins.latency_count < latency_rounds * 3)
      bench_error($sformatf("only %0d of %0d headers timed", pins.latency_count, latency_rounds * 3));
    if (pins.latency_worst > 10)
      bench_error($sformatf("transmit latency %0d cycles, above 10", pins.latency_worst));
    drain(4000.0);
  endtask

  // ===========================================================================
  // far_restart
  // ===========================================================================
  task automatic run_far_restart();
    int drops_before;
    far_ppm = pick(-300.0, 300.0);
    set_channel(tolerated_skew, 300.0);

    // The far end loses the DUT's first flits and keeps sending Init with
    // its acknowledge bit set after the DUT is up
    far.linger_flits = 80;
    link_and_traffic(MIX_RANDOM, 900, 900);
    core_cycles(1500);
    if (far.linger_flits != 0) bench_error("far end never lingered in INIT_GOT");

    // Restart of the far end's link alone
    drops_before = link_drops;
    restart_far_link();
    settle_after_restart();
    if (link_drops == drops_before) bench_error("DUT did not drop fab_link_up at a far-end restart");
    core_cycles(1500);

    // Full far-end reset, lanes included, with late Init copies again
    drops_before = link_drops;
    drop_allowed = 1;
    restart_expected[TO_DUT]  = 1;
    partner_resetting[TO_DUT] = 1;
    far.linger_flits = 80;
    #(pick(0.0, 1.0));
    far_rst_n = 1'b0;
    #(20.0);
    far_rst_n = 1'b1;
    for (int waited = 0; waited < 3000 && fab_link_up; waited++) @(posedge core_clk);
    settle_after_restart();
    if (link_drops == drops_before) bench_error("DUT did not drop fab_link_up at a far-end reset");
    core_cycles(1500);

    // Two restarts close together
    drop_allowed = 1;
    restart_expected[TO_DUT] = 1;
    far.restart_request = 1;
    core_cycles(150);
    restart_far_link();
    settle_after_restart();
    core_cycles(1500);

    // Restarts with the far end's headers waiting, so that the DUT comes up
    // on a flit with headers while its last Init is still being packed. That
    // Init then offers fewer than 32 header entries.
    far_fabric.mix           = MIX_HEADERS;
    far_fabric.send_permille = 1000;
    for (int round = 0; round < far_restart_rounds; round++) begin
      restart_far_link();
      settle_after_restart();
      core_cycles(200 + $urandom_range(200));
    end

    lost_flit_in_init_got(1);
    core_cycles(800);
    drain(6000.0);
  endtask

  // ===========================================================================
  // replays
  // ===========================================================================
  // The far end holds its acknowledgement until the DUT has sent a whole
  // window, then asks for a replay from offset 5 of a kind group. The DUT's
  // last writes of that window then went to offsets 0 to 2 of the same
  // group, over flits that it must still replay. The far end compares every
  // replayed flit with its first copy.
  task automatic full_window_replays();
    longint held;
    longint start;
    longint limit;
    int     replays_before;
    int     group;

    group = 0;
    while (group < REPLAY_WINDOW / 8) begin
      limit = core_cycle + 2000;
      while ((far.accepted_count % REPLAY_WINDOW) / 8 != group || far.accepted_count % 8 != 3) begin
        if (core_cycle > limit) begin
          bench_error($sformatf("far end never reached kind group %0d of the DUT", group));
          return;
        end
        @(posedge far_clk);
      end
      far.partner_window_peak = 0;
      far.hold_ack            = 1;
      @(posedge far_clk);
      held = far.held_ack_count;
      if (held % 8 > 5) begin
        far.hold_ack = 0;
        continue;
      end
      start = held + (5 - held % 8);

      limit = core_cycle + 3000;
      while (far.partner_window_peak < REPLAY_WINDOW && core_cycle < limit) core_cycles(8);
      if (far.partner_window_peak != REPLAY_WINDOW)
        bench_error($sformatf("DUT stopped at %0d of %0d unacknowledged flits ahead of replay %0d",
                              far.partner_window_peak, REPLAY_WINDOW, group));

      replays_before = far.partner_replays_up;
      far.retry_from = start;
      limit = core_cycle + 1000;
      while (far.partner_replays_up == replays_before && core_cycle < limit) core_cycles(8);
      if (far.partner_replays_up == replays_before)
        bench_error($sformatf("DUT did not answer a retry request from %0d", start % 256));
      core_cycles(400);
      far.hold_ack = 0;
      core_cycles(50);
      group++;
    end
    bench_note($sformatf("%0d full-window replays, one from inside each kind group", REPLAY_WINDOW / 8));
  endtask

  task automatic run_replays();
    int episodes_before;
    int injected_before;
    int replays_before;
    int requests_before;

    // The channel is long and the retry interval at its minimum, so the DUT
    // repeats a request before the replay start reaches it. The far end then
    // restarts its replay, and the DUT sees duplicates.
    far_ppm    = pick(-300.0, 300.0);
    channel_ns = 30.0;
    set_channel(tolerated_skew, 300.0);
    link_and_traffic(MIX_WORKLOAD, 1000, 1000);
    ring.write(ADDR_CONFIG, 32'h10);
    core_cycles(800);

    episodes_before = pins.retry_episodes;
    injected_before = far.injected_tx;
    replays_before  = far.replays_sent;
    requests_before = pins.retry_cycles.size();
    for (int round = 0; round < 4; round++) begin
      far.corrupt_tx[round % 2 == 0 ? CAT_PROTOCOL : CAT_DATA] = 1;
      inject_and_recover("flit toward the DUT", 600);
    end
    check_retry_episodes(episodes_before, injected_before, "with restarted replays");
    if (pins.retry_cycles.size() - requests_before <= far.injected_tx - injected_before ||
        far.replays_sent - replays_before <= far.injected_tx - injected_before)
      bench_error("no replay was restarted by a repeated request");

    // Whole windows replayed after the kind array has wrapped
    full_window_replays();
    drain(8000.0);
  endtask

  // ===========================================================================
  // random
  // ===========================================================================
  task automatic run_random();
    int event_kind;
    far_ppm = pick(-300.0, 300.0);
    set_channel(pick(tolerated_skew / 2.0, tolerated_skew), 300.0);
    link_and_traffic(MIX_RANDOM, 900, 900);
    far.corrupt_tx_permille = 1 + $urandom_range(2);
    far.corrupt_rx_permille = 1 + $urandom_range(2);
    for (int step = 0; step < random_steps; step++) begin
      dut_fabric.send_permille  = 400 + $urandom_range(600);
      far_fabric.send_permille  = 400 + $urandom_range(600);
      dut_fabric.ready_permille = 300 + $urandom_range(700);
      far_fabric.ready_permille = 300 + $urandom_range(700);
      dut_fabric.stall          = $urandom_range(5) == 0;
      far_fabric.stall          = $urandom_range(5) == 0;
      event_kind = $urandom_range(5);
      case (event_kind)
        0: begin
          int lane;
          lane = $urandom_range(LANES - 1);
          rx_rst_n[lane] = 1'b0;
          #(pick(3.0, 20.0));
          rx_rst_n[lane] = 1'b1;
        end
        1: far.corrupt_rx[$urandom_range(CATEGORIES - 2)] = 1;
        2: far.corrupt_tx[$urandom_range(CATEGORIES - 2)] = 1;
        default: ;
      endcase
      core_cycles(1000 + $urandom_range(1000));
    end
    far.corrupt_tx_permille = 0;
    far.corrupt_rx_permille = 0;
    drain(8000.0);
  endtask

  // ===========================================================================
  // Dispatch and summary
  // ===========================================================================
  task automatic run_test();
    case (test_name)
      "workload":    run_workload();
      "skew_ppm":    run_skew_ppm(tolerated_skew, 12000);
      "crc_errors":  run_crc_errors();
      "credits":     run_credits();
      "core_reset":  run_core_reset();
      "lane_reset":  run_lane_reset();
      "ring":        run_ring();
      "latency":     run_latency();
      "far_restart": run_far_restart();
      "random":      run_random();
      "replays":     run_replays();
      "depth":       run_skew_ppm(tolerated_skew, 14000);
      default: bench_error($sformatf("unknown run %s", test_name));
    endcase
  endtask

  task automatic report();
    bench_note($sformatf("DUT to far end: %0d transfers, %0d headers and %0d carriers delivered",
                         dut_fabric.transfers_made, delivered_headers[TO_FAR], delivered_carriers[TO_FAR]));
    bench_note($sformatf("far end to DUT: %0d transfers, %0d headers and %0d carriers delivered",
                         far_fabric.transfers_made, delivered_headers[TO_DUT], delivered_carriers[TO_DUT]));
    bench_note($sformatf("DUT flits %0d, retry %0d, replay %0d, init %0d; far end saw %0d CRC errors, %0d injected",
                         pins.flits, pins.kinds[KIND_RETRY], pins.kinds[KIND_REPLAY], pins.kinds[KIND_INIT],
                         far.crc_errors, far.injected_rx));
    bench_note($sformatf("far end sent %0d retries, %0d replays, %0d flits corrupted; DUT link drops %0d",
                         far.retries_sent, far.replays_sent, far.injected_tx, link_drops));
    bench_note($sformatf("far end judged %0d Init offers of the DUT, %0d of them below its empty queues",
                         far.offers_judged, far.offers_partial));
    bench_note($sformatf("worst marker spread over the lanes at the DUT pins %0.3f ns", pin_skew()));
    $display("FIGURE cycles %0d", core_cycle);
  endtask
