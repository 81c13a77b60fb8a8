`timescale 1ns/1fs
// ============================================================================
// lnk_phy_lane.sv
// One lane of PHY and channel, both directions
// ============================================================================

module lnk_phy_lane
  import lnk_pkg::*;
  import lnk_ref_pkg::*;
#(
  parameter int LANE = 0
) (
  // Far end to DUT
  input  logic        far_clk,
  input  lane_word_t  far_tx_word,
  output logic        rx_clk,
  output logic [31:0] rx_data,
  output logic        rx_ctl,
  output logic        marker_soon,

  // DUT to far end
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] tx_data,
  input  logic        tx_ctl,
  output logic        far_rx_valid,
  output lane_word_t  far_rx_word,
  output logic        far_rx_stale
);

  localparam int SLOTS = 256;

  // ===========================================================================
  // Settings, written by the testbench before start
  // ===========================================================================
  real core_period    = 1.0;
  real far_period     = 1.0;
  real rx_period      = 1.0;
  real rx_phase       = 0.0;
  real channel_delay  = 8.0;      // PHY and channel, each way
  real skew_to_dut    = 0.0;
  real skew_to_far    = 0.0;
  real far_buffer     = 6.0;      // far-end elastic buffer and synchronizer
  bit  start          = 0;

  // Statistics
  real marker_times [$];
  int  skips_added    = 0;
  int  skips_removed  = 0;
  int  peak_backlog   = 0;

  // ===========================================================================
  // Recovered clock, at its own offset from the far end
  // ===========================================================================
  initial begin
    rx_clk = 1'b0;
    wait (start);
    #(rx_phase);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // ===========================================================================
  // Far end to DUT
  // ===========================================================================
  lane_word_t to_dut_word    [SLOTS];
  real        to_dut_arrival [SLOTS];
  int         to_dut_write = 0;
  int         to_dut_read  = 0;
  int         to_dut_count = 0;

  // The far end's word of the cycle before this edge leaves its pins then
  always @(posedge far_clk) begin
    if (start) begin
      to_dut_word[to_dut_write]    = far_tx_word;
      to_dut_arrival[to_dut_write] = $realtime - far_period + channel_delay + skew_to_dut;
      to_dut_write = (to_dut_write + 1) % SLOTS;
      to_dut_count++;
    end
  end

  function automatic bit arrived(int offset);
    return to_dut_count > offset &&
           to_dut_arrival[(to_dut_read + offset) % SLOTS] <= $realtime;
  endfunction

  function automatic lane_word_t pop_to_dut();
    lane_word_t word;
    word = to_dut_word[to_dut_read];
    to_dut_read = (to_dut_read + 1) % SLOTS;
    to_dut_count--;
    return word;
  endfunction

  // The PHY bridges the far end's clock and the recovered clock. It adds a
  // skip word when nothing has arrived and drops one when words wait.
  always @(posedge rx_clk) begin
    lane_word_t word;
    int         backlog;
    backlog = 0;
    while (arrived(backlog)) backlog++;
    if (backlog > peak_backlog) peak_backlog = backlog;

    if (backlog == 0) begin
      word = WORD_SKIP;
      skips_added++;
    end else begin
      word = pop_to_dut();
      if (backlog > 1 && is_control(word, CODE_SKIP)) begin
        word = pop_to_dut();
        skips_removed++;
      end
    end
    if (is_control(word, CODE_MARKER) && marker_times.size() < 64) marker_times.push_back($realtime);
    rx_data <= word[31:0];
    rx_ctl  <= word[32];

    // The second word queued behind this one is a marker, and with no skip
    // added or dropped in between, it leaves at the second edge from now.
    marker_soon <= to_dut_count > 1 && is_control(to_dut_word[(to_dut_read + 1) % SLOTS], CODE_MARKER);
  end

  // ===========================================================================
  // DUT to far end
  // ===========================================================================
  // Skip words end in the far end's elastic buffer and are not carried on.
  lane_word_t to_far_word    [SLOTS];
  real        to_far_arrival [SLOTS];
  bit         to_far_stale   [SLOTS];
  int         to_far_write = 0;
  int         to_far_read  = 0;
  int         to_far_count = 0;
  bit         launched_in_reset = 1;

  // Words launched from the DUT's power-up state or during its core reset
  // are marked stale, because a long channel still carries them after the
  // reset has acted.
  always @(posedge core_clk) begin
    if (start && !(tx_ctl && tx_data[7:0] != 8'hBC)) begin
      to_far_word[to_far_write]    = {tx_ctl, tx_data};
      to_far_stale[to_far_write]   = launched_in_reset;
      to_far_arrival[to_far_write] = $realtime - core_period + channel_delay + skew_to_far +
                                     far_buffer;
      to_far_write = (to_far_write + 1) % SLOTS;
      to_far_count++;
    end
    launched_in_reset = !core_rst_n;
  end

  always @(posedge far_clk) begin
    if (to_far_count > 0 && to_far_arrival[to_far_read] <= $realtime) begin
      far_rx_valid <= 1'b1;
      far_rx_word  <= to_far_word[to_far_read];
      far_rx_stale <= to_far_stale[to_far_read];
      to_far_read = (to_far_read + 1) % SLOTS;
      to_far_count--;
    end else begin
      far_rx_valid <= 1'b0;
    end
  end

  initial begin
    rx_data      = '0;
    rx_ctl       = 1'b0;
    far_rx_valid = 1'b0;
    far_rx_word  = '0;
    far_rx_stale = 1'b0;
  end

endmodule
