`timescale 1ns/1fs
// ============================================================================
// lnk_latency_probe.sv
// Receive latency from the lane pops to fab_rx_hdr
// ============================================================================

module lnk_latency_probe;

  import lnk_tb_pkg::*;

  longint       cycle             = 0;
  int           word_index        = 0;
  longint       first_pop_cycle [8];
  logic [255:0] previous_word;
  longint       pop_cycle_of [logic [95:0]];

  int           timed             = 0;
  int           contended         = 0;
  longint       last_stall_cycle  = -1;
  int           worst             = 0;
  int           histogram [32]    = '{default: 0};
  logic         previous_valid    = 1'b0;
  logic         previous_transfer = 1'b0;

  wire          take_word   = lnk_tb.dut.u_rx_align.take_word;
  wire          take_marker = lnk_tb.dut.u_rx_align.take_marker;
  wire [255:0]  lane_word   = lnk_tb.dut.u_rx_align.lane_data;
  wire          hdr_valid   = lnk_tb.fab_rx_hdr_valid;
  wire          hdr_ready   = lnk_tb.fab_rx_hdr_ready;
  wire [95:0]   hdr         = lnk_tb.fab_rx_hdr;

  // ==========================================================================
  // Lane pops
  // ==========================================================================

  // Groups of 17 data words follow one another, with a marker ahead of
  // every 32nd. Flit j of a group starts at byte 4j of data word 2j, and its
  // kind, control field and slot 0 header (bytes 0 to 17) end in word 2j+1
  // at the latest.
  always @(posedge lnk_tb.core_clk) begin
    cycle <= cycle + 1;
    if (take_marker) begin
      word_index <= 0;
    end else if (take_word) begin
      if (word_index % 2 == 0) begin
        if (word_index < 16) first_pop_cycle[word_index / 2] = cycle;
      end else begin
        int           flit;
        logic [511:0] pair;
        logic [7:0]   bytes [18];
        logic [95:0]  header;
        flit = word_index / 2;
        pair = {lane_word, previous_word};
        for (int index = 0; index < 18; index++) begin
          bytes[index] = pair[8 * (4 * flit + index) +: 8];
        end
        for (int index = 0; index < 12; index++) begin
          header[8 * index +: 8] = bytes[6 + index];
        end
        if (bytes[0][3:0] == 4'd1 && bytes[2][0]) begin
          pop_cycle_of[header] = first_pop_cycle[flit];
        end
      end
      previous_word <= lane_word;
      word_index    <= word_index == 16 ? 0 : word_index + 1;
    end
  end

  // ==========================================================================
  // Headers at the fabric port
  // ==========================================================================

  // The limit holds without contention (Specification, Latency), so a header
  // is timed only if the fabric held no header back (valid with ready low)
  // between its first lane pop and its arrival at the port. Headers that met
  // such a stall are counted apart.
  always @(posedge lnk_tb.core_clk) begin
    if (hdr_valid === 1'b1 && (!previous_valid || previous_transfer) && pop_cycle_of.exists(hdr)) begin
      int latency;
      latency = int'(cycle - pop_cycle_of[hdr]);
      if (last_stall_cycle >= pop_cycle_of[hdr]) begin
        contended++;
      end else begin
        timed++;
        if (latency > worst) worst = latency;
        histogram[latency < 31 ? latency : 31]++;
      end
      pop_cycle_of.delete(hdr);
    end
    if (hdr_valid === 1'b1 && hdr_ready !== 1'b1) last_stall_cycle <= cycle;
    previous_valid    <= hdr_valid === 1'b1;
    previous_transfer <= hdr_valid === 1'b1 && hdr_ready === 1'b1;
  end

  // ==========================================================================
  // Sparse headers from the far end
  // ==========================================================================

  // The latency run sends headers from the DUT alone. The far end here sends
  // one header with each of them, so that every timed header finds an empty
  // receive header queue.
  initial begin
    if ($test$plusargs("test=latency")) begin
      wait (lnk_tb.dut_fabric.sending);
      lnk_tb.far_fabric.mix            = MIX_HEADERS;
      lnk_tb.far_fabric.transfer_limit = lnk_tb.dut_fabric.transfer_limit;
      lnk_tb.far_fabric.sending        = 1;
      forever begin
        @(lnk_tb.dut_fabric.transfer_limit);
        lnk_tb.far_fabric.transfer_limit = lnk_tb.dut_fabric.transfer_limit;
      end
    end
  end

  final begin
    for (int latency = 0; latency < 32; latency++) begin
      if (histogram[latency] > 0) $display("probe: %2d cycles: %0d headers", latency, histogram[latency]);
    end
    $display("FIGURE rx_latency_headers %0d", timed);
    $display("FIGURE rx_latency_contended %0d", contended);
    $display("FIGURE rx_latency_cycles %0d", worst);
  end

endmodule

bind lnk_tb lnk_latency_probe probe ();
