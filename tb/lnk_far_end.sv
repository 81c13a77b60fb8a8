`timescale 1ns/1fs
// ============================================================================
// lnk_far_end.sv
// Behavioural model of the far-end port
// ============================================================================

module lnk_far_end
  import lnk_pkg::*;
  import lnk_ref_pkg::*;
  import lnk_tb_pkg::*;
#(
  parameter string NAME         = "far end",
  parameter int    RX_DIRECTION = TO_FAR,
  parameter int    TX_DELAY     = 5,    // chosen flit to lane word, beyond the gearbox
  parameter int    RX_DELAY     = 4,    // last lane word of a flit to its decision
  parameter int    RX_COMMIT    = 3     // decision to the fabric
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              link_up,

  // Lanes
  output lanes_t            tx_lanes,
  input  logic [LANES-1:0]  rx_valid,
  input  lanes_t            rx_lanes,
  input  logic [LANES-1:0]  lane_clear,

  // Fabric
  input  logic              tx_hdr_valid,
  output logic              tx_hdr_ready,
  input  logic [95:0]       tx_hdr,
  input  logic              tx_data_valid,
  output logic              tx_data_ready,
  input  logic [255:0]      tx_data,
  output logic              rx_hdr_valid,
  input  logic              rx_hdr_ready,
  output logic [95:0]       rx_hdr,
  output logic              rx_data_valid,
  input  logic              rx_data_ready,
  output logic [255:0]      rx_data,

  // Configuration and status events
  input  logic [7:0]        retry_interval,
  output logic [11:0]       status_event,
  output logic              lanes_aligned
);

  localparam int TX_HDR_ENTRIES = 16;
  localparam int TX_CAR_ENTRIES = 64;
  localparam int HOLD_LIMIT     = 24;

  // Entries of the one flit that the partner can accept between choosing
  // its last Init and packing it
  localparam int OFFER_HEADER_SLACK  = 4;
  localparam int OFFER_CARRIER_SLACK = 2;

  // ===========================================================================
  // Controls, set by the testbench
  // ===========================================================================
  bit     check_partner           = 1;
  bit     expect_full_offer       = 1;    // the partner empties its queues at every restart
  bit     hold_ack                = 0;
  bit     hold_on_restart         = 0;
  bit     restart_request         = 0;
  int     corrupt_tx [CATEGORIES] = '{default: 0};
  int     corrupt_rx [CATEGORIES] = '{default: 0};
  int     corrupt_tx_permille     = 0;
  int     corrupt_rx_permille     = 0;
  int     linger_flits            = 0;    // partner flits lost after an Init is taken
  bit     lose_first_sequenced_tx = 0;    // own flits lost from going up through the first sequenced one
  bit     lose_first_sequenced_rx = 0;    // partner flits lost in INIT_GOT likewise, Inits with acknowledge 0 kept
  bit     data_flits_only         = 0;    // carriers in all-data flits alone, headers held back
  longint retry_from              = -1;   // one retry request from this partner flit, counted from link up

  // ===========================================================================
  // Statistics
  // ===========================================================================
  longint cycle               = 0;
  longint accepted_count      = 0;    // partner flits accepted, also the next expected
  longint acked_count         = 0;    // own flits acknowledged by the partner
  int     crc_errors          = 0;
  int     injected_tx         = 0;
  int     injected_rx         = 0;
  int     retries_sent        = 0;
  int     replays_sent        = 0;
  int     partner_window_peak = 0;
  int     peak_headers        = 0;
  int     peak_carriers       = 0;
  int     offers_judged       = 0;
  int     offers_partial      = 0;
  int     partner_restarts    = 0;
  int     lost_ahead_tx       = 0;
  int     lost_ahead_rx       = 0;
  longint marker_cycle        = -1;
  real    marker_time         = 0.0;
  longint ack_init_cycle      = -1;     // last Init with acknowledge 1 sent intact
  longint ack_init_at_restart = -1;

  // ===========================================================================
  // State
  // ===========================================================================
  typedef struct {
    logic [255:0] data;
    longint       visible;
  } entry_t;

  typedef struct {
    longint due;
    flit_t  flit;
    bit     injected;
    bit     after_loss;     // lane words were lost ahead of this flit
  } pending_t;

  link_state_t state;
  longint      quiet_until = 0;

  // Transmit
  logic [7:0]   next_seq;
  logic [7:0]   window_base;
  int           unacked;
  int           header_credits;
  int           data_credits;
  int           header_returns;
  int           data_returns;
  bit           last_new_protocol;
  bit           retry_due;
  int           retry_timer;
  bit           replay_start_due;
  logic [7:0]   replay_from;
  bit           replay_active;
  logic [7:0]   replay_pointer;
  logic [7:0]   replay_end;
  flit_t        replay_store [REPLAY_WINDOW];
  longint       held_ack_count = 0;
  logic [95:0]  tx_header_queue [$];
  logic [255:0] tx_carrier_queue [$];

  // Transmit gearbox
  stream_state_t tx_stream;
  group_t        tx_group;
  int            tx_group_word;
  int            tx_flits_built;
  lanes_t        tx_pipe [$];

  // Receive
  logic [7:0]   expected;
  bit           retry_wait;
  lane_word_t   lane_queue [LANES][$];
  bit           aligned;
  int           rx_data_words;
  int           rx_group_word;
  int           marker_wait;
  group_t       rx_group;
  bit           words_lost;
  bit           lost_in_init;
  pending_t     rx_pipe [$];
  entry_t       rx_header_queue [$];
  entry_t       rx_carrier_queue [$];
  int           phantom_headers;
  int           phantom_carriers;

  // Partner checks
  longint       partner_top;
  longint       partner_next;
  bit           partner_chain;
  flit_t        partner_copy [256];
  longint       partner_copy_number [256];
  bit           partner_copy_valid [256];
  longint       acked_sent;
  longint       partner_headers;
  longint       partner_carriers;
  longint       granted_headers;
  longint       granted_carriers;
  int           init_offer_headers;
  int           init_offer_carriers;
  int           own_headers [REPLAY_WINDOW];
  int           own_carriers [REPLAY_WINDOW];
  longint       acked_headers;
  longint       acked_carriers;
  longint       returned_headers;
  longint       returned_carriers;
  longint       delivered_base_headers;
  longint       delivered_base_carriers;
  int           retry_requests_sent;
  int           partner_replays_up;

  logic [11:0]  events;

  initial crc_build();

  // Lanes start at their reset value, because they are sampled from the
  // first clock edge, before the reset branch has written them.
  initial tx_lanes = '0;

  // ===========================================================================
  // Reset and restart
  // ===========================================================================
  function automatic void clear_offer_count();
    acked_headers           = 0;
    acked_carriers          = 0;
    returned_headers        = 0;
    returned_carriers       = 0;
    delivered_base_headers  = delivered_headers[1 - RX_DIRECTION];
    delivered_base_carriers = delivered_carriers[1 - RX_DIRECTION];
  endfunction

  function automatic void clear_link();
    int held_headers;
    int held_carriers;
    held_headers  = rx_header_queue.size() + phantom_headers;
    held_carriers = rx_carrier_queue.size() + phantom_carriers;

    state             = LINK_INIT_WAIT;
    next_seq          = 8'd0;
    window_base       = 8'd0;
    unacked           = 0;
    header_credits    = 0;
    data_credits      = 0;
    header_returns    = 0;
    data_returns      = 0;
    last_new_protocol = 0;
    retry_due         = 0;
    retry_timer       = 0;
    replay_start_due  = 0;
    replay_active     = 0;
    expected          = 8'd0;
    retry_wait        = 0;
    accepted_count    = 0;
    acked_count       = 0;
    tx_header_queue.delete();
    tx_carrier_queue.delete();
    rx_header_queue.delete();
    rx_carrier_queue.delete();

    // A stalled fabric keeps its entries through the restart when asked to,
    // so the partner must take its credits from the Init and not assume 32.
    phantom_headers  = hold_on_restart ? held_headers : 0;
    phantom_carriers = hold_on_restart ? held_carriers : 0;

    init_offer_headers  = 0;
    init_offer_carriers = 0;
    lost_in_init        = 0;
    clear_offer_count();
  endfunction

  function automatic void reset_lanes();
    tx_stream      = stream_start();
    tx_group_word  = 0;
    tx_flits_built = 0;
    tx_group       = '0;
    tx_pipe.delete();
    for (int index = 0; index < TX_DELAY; index++)
      tx_pipe.push_back({LANES{WORD_SKIP}});
    for (int lane = 0; lane < LANES; lane++) lane_queue[lane].delete();
    aligned       = 0;
    words_lost    = 1;
    rx_data_words = 0;
    rx_group_word = 0;
    marker_wait   = 0;
    rx_pipe.delete();
  endfunction

  function automatic void go_up();
    bench_note($sformatf("%s: link up with %0d header and %0d data credits", NAME, header_credits,
                         data_credits));
    state             = LINK_UP;
    next_seq          = 8'd0;
    window_base       = 8'd0;
    unacked           = 0;
    header_returns    = 0;
    data_returns      = 0;
    last_new_protocol = 0;
    expected          = 8'd0;
    replay_start_due  = 0;
    replay_active     = 0;
    accepted_count    = 0;
    acked_count       = 0;

    // A retry wait begun in INIT_GOT sends its request now
    retry_due         = retry_wait;
    retry_timer       = 0;

    partner_top       = 0;
    partner_next      = 0;
    partner_chain     = !lost_in_init;
    for (int index = 0; index < 256; index++) partner_copy_valid[index] = 0;
    acked_sent          = 0;
    partner_headers     = 0;
    partner_carriers    = 0;
    granted_headers     = init_offer_headers;
    granted_carriers    = init_offer_carriers;
    retry_requests_sent = 0;
    partner_replays_up  = 0;
    clear_offer_count();
  endfunction

  function automatic bit checking();
    return check_partner && !partner_resetting[RX_DIRECTION];
  endfunction

  // ===========================================================================
  // Transmit
  // ===========================================================================
  function automatic bit header_ready();
    return tx_header_queue.size() > 0 && header_credits > 0;
  endfunction

  function automatic bit carrier_ready();
    return tx_carrier_queue.size() > 0 && data_credits > 0;
  endfunction

  function automatic logic [7:0] ack_to_send();
    if (hold_ack) return 8'(held_ack_count - 1);
    return expected - 8'd1;
  endfunction

  function automatic void note_ack_sent();
    longint count;
    count = hold_ack ? held_ack_count : accepted_count;
    if (count > acked_sent) acked_sent = count;
  endfunction

  function automatic void store_new(flit_t flit, int headers, int carriers);
    replay_store[next_seq[6:0]] = flit;
    own_headers[next_seq[6:0]]  = headers;
    own_carriers[next_seq[6:0]] = carriers;
    next_seq = next_seq + 8'd1;
    unacked++;
  endfunction

  // Flit choice in the order of the transmit priority list
  function automatic flit_t select_flit(output int category);
    flit_t    flit;
    header_t  headers [4];
    carrier_t carrier;
    int       header_count;
    bit       with_carrier;

    if (state != LINK_UP) begin
      int free_headers;
      int free_carriers;
      free_headers  = HDR_CREDITS - rx_header_queue.size() - phantom_headers;
      free_carriers = DATA_CREDITS - rx_carrier_queue.size() - phantom_carriers;
      if (free_headers > init_offer_headers) init_offer_headers = free_headers;
      if (free_carriers > init_offer_carriers) init_offer_carriers = free_carriers;
      category = CAT_INIT;
      return build_init(state == LINK_INIT_GOT, free_headers, free_carriers);
    end

    if (retry_from >= 0) begin
      flit       = build_retry(8'(retry_from));
      if (retry_from > acked_sent) acked_sent = retry_from;
      retry_from = -1;
      retries_sent++;
      retry_requests_sent++;
      events[10] = 1;
      category   = CAT_RETRY;
      return flit;
    end

    if (retry_due) begin
      retry_due   = 0;
      retry_timer = 4 * int'(retry_interval);
      retries_sent++;
      retry_requests_sent++;
      events[10]  = 1;
      if (accepted_count > acked_sent) acked_sent = accepted_count;
      category = CAT_RETRY;
      return build_retry(expected);
    end

    if (replay_start_due) begin
      replay_start_due = 0;
      replay_active    = replay_from != next_seq;
      replay_pointer   = replay_from;
      replay_end       = next_seq;
      replays_sent++;
      category = CAT_REPLAY;
      return build_replay(replay_from);
    end

    if (replay_active) begin
      flit        = replay_store[replay_pointer[6:0]];
      flit[15:8]  = replay_pointer;
      category    = flit[3:0] == KIND_DATA ? CAT_DATA_REPLAYED : CAT_PROTOCOL_REPLAYED;
      replay_pointer = replay_pointer + 8'd1;
      if (replay_pointer == replay_end) replay_active = 0;
      return flit;
    end

    if (unacked >= REPLAY_WINDOW) begin
      category = CAT_IDLE;
      note_ack_sent();
      return build_idle(ack_to_send());
    end

    if ((last_new_protocol || data_flits_only) && tx_carrier_queue.size() >= 2 && data_credits >= 2) begin
      carrier_t first;
      first        = tx_carrier_queue.pop_front();
      carrier      = tx_carrier_queue.pop_front();
      data_credits -= 2;
      flit = build_data(next_seq, first, carrier);
      store_new(flit, 0, 2);
      last_new_protocol = 0;
      category = CAT_DATA;
      return flit;
    end

    if (!data_flits_only && (header_ready() || carrier_ready() || header_returns > 0 || data_returns > 0)) begin
      header_count = 0;
      while (header_count < 2 && header_ready()) begin
        headers[header_count++] = tx_header_queue.pop_front();
        header_credits--;
      end
      with_carrier = carrier_ready();
      if (with_carrier) begin
        carrier = tx_carrier_queue.pop_front();
        data_credits--;
      end else begin
        carrier = '0;
        while (header_count < 4 && header_ready()) begin
          headers[header_count++] = tx_header_queue.pop_front();
          header_credits--;
        end
      end
      for (int index = header_count; index < 4; index++) headers[index] = '0;
      note_ack_sent();
      flit = build_protocol(next_seq, ack_to_send(), header_returns, data_returns,
                            header_count, headers, with_carrier, carrier);
      granted_headers  += header_returns;
      granted_carriers += data_returns;
      header_returns = 0;
      data_returns   = 0;
      store_new(flit, header_count, with_carrier);
      last_new_protocol = 1;
      category = CAT_PROTOCOL;
      return flit;
    end

    category = CAT_IDLE;
    note_ack_sent();
    return build_idle(ack_to_send());
  endfunction

  function automatic bit take_corruption(bit transmit, int category);
    if (transmit && corrupt_tx[category] > 0) begin
      corrupt_tx[category]--;
      return 1;
    end
    if (!transmit && corrupt_rx[category] > 0) begin
      corrupt_rx[category]--;
      return 1;
    end
    if (transmit)
      return corrupt_tx_permille > 0 && $urandom_range(999) < corrupt_tx_permille;
    return corrupt_rx_permille > 0 && $urandom_range(999) < corrupt_rx_permille;
  endfunction

  function automatic flit_t corrupt(flit_t flit);
    int position;
    position = $urandom_range(FLIT_BITS - 1);
    flit[position] = ~flit[position];
    return flit;
  endfunction

  function automatic void build_next_flit();
    flit_t flit;
    int    category;
    flit = flit_seal(select_flit(category));
    if (lose_first_sequenced_tx && state == LINK_UP) begin
      lose_first_sequenced_tx = !(category inside {CAT_PROTOCOL, CAT_DATA});
      lost_ahead_tx++;
      flit = corrupt(flit);
      injected_tx++;
      corrupted_in_flight[1 - RX_DIRECTION]++;
    end else if (take_corruption(1, category)) begin
      flit = corrupt(flit);
      injected_tx++;
      corrupted_in_flight[1 - RX_DIRECTION]++;
    end else if (category == CAT_INIT && state == LINK_INIT_GOT) begin
      ack_init_cycle = cycle;
    end
    tx_group[FLIT_BITS*tx_flits_built +: FLIT_BITS] = flit;
    tx_flits_built++;
  endfunction

  // Cycle in which the transmitter sends the given marker from now, the next being 1
  function automatic longint marker_ahead(int markers);
    stream_state_t state;
    stream_state_t next_state;
    longint        at;
    state = tx_stream;
    at    = cycle;
    while (markers > 0) begin
      at++;
      if (stream_next(state, next_state) == STREAM_MARKER) markers--;
      state = next_state;
    end
    return at;
  endfunction

  function automatic void transmit_word();
    lanes_t        word;
    stream_word_t  word_type;
    stream_state_t next_state;
    word_type = stream_next(tx_stream, next_state);
    tx_stream = next_state;
    case (word_type)
      STREAM_MARKER: begin
        word         = {LANES{WORD_MARKER}};
        marker_cycle = cycle;
        marker_time  = $realtime;
      end
      STREAM_SKIP:   word = {LANES{WORD_SKIP}};
      default: begin
        int last_byte;
        last_byte = 32 * tx_group_word + 31;
        while (tx_flits_built <= last_byte / FLIT_BYTES) build_next_flit();
        for (int lane = 0; lane < LANES; lane++)
          word[lane] = {1'b0, tx_group[WORD_BITS*tx_group_word + LANE_BITS*lane +: LANE_BITS]};
        tx_group_word++;
        if (tx_group_word == GROUP_WORDS) begin
          tx_group_word  = 0;
          tx_flits_built = 0;
        end
      end
    endcase
    tx_pipe.push_back(word);
  endfunction

  // ===========================================================================
  // Receive decisions
  // ===========================================================================
  function automatic void enter_retry_wait();
    retry_wait  = 1;
    retry_due   = 1;
  endfunction

  function automatic void acknowledge(int count);
    for (int index = 0; index < count; index++) begin
      logic [7:0] slot;
      slot = window_base + 8'(index);
      acked_headers  += own_headers[slot[6:0]];
      acked_carriers += own_carriers[slot[6:0]];
    end
    window_base  = window_base + 8'(count);
    unacked     -= count;
    acked_count += count;
  endfunction

  function automatic void take_ack(logic [7:0] ack);
    int count;
    count = ack_covers(ack, window_base, unacked);
    if (count <= 0) return;
    acknowledge(count);
  endfunction

  function automatic void answer_retry(logic [7:0] start);
    int count;
    count = ack_covers(start - 8'd1, window_base, unacked);
    if (count < 0) return;
    acknowledge(count);
    replay_start_due = 1;
    replay_from      = start;
    replay_active    = 0;
  endfunction

  function automatic void load_credits(flit_fields_t fields);
    if (expect_full_offer && checking() &&
        (fields.header_credits != HDR_CREDITS || fields.data_credits != DATA_CREDITS))
      bench_error($sformatf("%s: partner's Init offers %0d header entries and %0d carrier slots, not its empty queues",
                            NAME, fields.header_credits, fields.data_credits));
    header_credits = fields.header_credits;
    data_credits   = fields.data_credits;
  endfunction

  function automatic void push_entries(flit_fields_t fields);
    entry_t entry;
    entry.visible = cycle + RX_COMMIT;
    if (rx_header_queue.size() + phantom_headers + fields.header_count > HDR_CREDITS)
      bench_error($sformatf("%s: header queue overflow, partner sent %0d headers with %0d entries free",
                            NAME, fields.header_count,
                            HDR_CREDITS - rx_header_queue.size() - phantom_headers));
    if (rx_carrier_queue.size() + phantom_carriers + fields.carrier_count > DATA_CREDITS)
      bench_error($sformatf("%s: data buffer overflow, partner sent %0d carriers with %0d slots free",
                            NAME, fields.carrier_count,
                            DATA_CREDITS - rx_carrier_queue.size() - phantom_carriers));
    for (int index = 0; index < fields.header_count; index++) begin
      entry.data = {160'd0, fields.headers[index]};
      rx_header_queue.push_back(entry);
    end
    for (int index = 0; index < fields.carrier_count; index++) begin
      entry.data = fields.carriers[index];
      rx_carrier_queue.push_back(entry);
    end
    if (rx_header_queue.size() + phantom_headers > peak_headers)
      peak_headers = rx_header_queue.size() + phantom_headers;
    if (rx_carrier_queue.size() + phantom_carriers > peak_carriers)
      peak_carriers = rx_carrier_queue.size() + phantom_carriers;
  endfunction

  // What the partner may send: its sequence order, its window, its credits
  // and the bodies of replayed flits
  function automatic void check_sequenced(flit_t flit, flit_fields_t fields);
    longint absolute;
    int     slot;
    absolute = seq_absolute(fields.seq, accepted_count);
    slot     = int'(fields.seq);

    if (partner_chain && absolute != partner_next && checking())
      bench_error($sformatf("%s: partner sent sequence %0d where %0d follows", NAME,
                            fields.seq, partner_next[7:0]));
    partner_next  = absolute + 1;
    partner_chain = 1;

    if (absolute >= partner_top) begin
      if (absolute - acked_sent >= REPLAY_WINDOW && checking())
        bench_error($sformatf("%s: partner sent sequence %0d with only %0d acknowledged, beyond the window",
                              NAME, fields.seq, acked_sent));
      if (int'(absolute - acked_sent + 1) > partner_window_peak)
        partner_window_peak = int'(absolute - acked_sent + 1);
      partner_copy[slot]                  = flit;
      partner_copy_number[slot]           = absolute;
      partner_copy_valid[slot]            = 1;
      partner_copy_valid[(slot + 128) % 256] = 0;
      partner_headers  += fields.header_count;
      partner_carriers += fields.carrier_count;
      if (partner_headers > granted_headers && checking())
        bench_error($sformatf("%s: partner sent %0d headers against %0d header credits",
                              NAME, partner_headers, granted_headers));
      if (partner_carriers > granted_carriers && checking())
        bench_error($sformatf("%s: partner sent %0d carriers against %0d data credits",
                              NAME, partner_carriers, granted_carriers));
      partner_top = absolute + 1;
    end else if (partner_copy_valid[slot] && partner_copy_number[slot] == absolute) begin
      if (!same_body(partner_copy[slot], flit) && checking())
        bench_error($sformatf("%s: partner resent sequence %0d as a %s flit that differs from its first copy (%s)",
                              NAME, fields.seq, kind_name(fields.kind), kind_name(partner_copy[slot][3:0])));
    end else begin
      // The first copy was lost, so the first resent copy is kept instead.
      // The slot may still hold the flit of 256 numbers earlier.
      partner_copy[slot]        = flit;
      partner_copy_number[slot] = absolute;
      partner_copy_valid[slot]  = 1;
    end
  endfunction

  function automatic void accept(flit_fields_t fields);
    expected = expected + 8'd1;
    accepted_count++;
    push_entries(fields);
    if (fields.kind == KIND_PROTOCOL) begin
      take_ack(fields.ack);
      header_credits    += fields.header_credits;
      data_credits      += fields.data_credits;
      returned_headers  += fields.header_credits;
      returned_carriers += fields.data_credits;
    end
  endfunction

  // Every Init of the partner, taken or ignored, against the entries that
  // its acknowledgements, credit returns and fabric port say it holds. The
  // flit that brings the partner up can be counted in its last Init before
  // any acknowledgement of it arrives, so the lower bound allows for it.
  function automatic void check_offer(flit_fields_t fields);
    longint headers_taken;
    longint carriers_taken;
    longint header_floor;
    longint header_ceiling;
    longint carrier_floor;
    longint carrier_ceiling;
    if (!check_partner || !expect_full_offer) return;

    headers_taken   = delivered_headers[1 - RX_DIRECTION] - delivered_base_headers;
    carriers_taken  = delivered_carriers[1 - RX_DIRECTION] - delivered_base_carriers;
    header_floor    = HDR_CREDITS - acked_headers - OFFER_HEADER_SLACK + returned_headers;
    header_ceiling  = HDR_CREDITS - acked_headers + headers_taken;
    carrier_floor   = DATA_CREDITS - acked_carriers - OFFER_CARRIER_SLACK + returned_carriers;
    carrier_ceiling = DATA_CREDITS - acked_carriers + carriers_taken;
    if (header_ceiling > HDR_CREDITS)   header_ceiling  = HDR_CREDITS;
    if (carrier_ceiling > DATA_CREDITS) carrier_ceiling = DATA_CREDITS;

    offers_judged++;
    if (fields.header_credits < HDR_CREDITS || fields.data_credits < DATA_CREDITS) begin
      offers_partial++;
      bench_note($sformatf("%s: partner's Init (acknowledge %0d) offers %0d header entries and %0d carrier slots",
                           NAME, fields.init_ack, fields.header_credits, fields.data_credits));
    end
    if (fields.header_credits < header_floor || fields.header_credits > header_ceiling)
      bench_error($sformatf("%s: partner's Init (acknowledge %0d) offers %0d header entries, %0d to %0d expected from %0d acknowledged and %0d taken by its fabric",
                            NAME, fields.init_ack, fields.header_credits, header_floor, header_ceiling,
                            acked_headers, headers_taken));
    if (fields.data_credits < carrier_floor || fields.data_credits > carrier_ceiling)
      bench_error($sformatf("%s: partner's Init (acknowledge %0d) offers %0d carrier slots, %0d to %0d expected from %0d acknowledged and %0d taken by its fabric",
                            NAME, fields.init_ack, fields.data_credits, carrier_floor, carrier_ceiling,
                            acked_carriers, carriers_taken));
  endfunction

  function automatic void restart_by_partner(flit_fields_t fields);
    if (checking() && !restart_expected[RX_DIRECTION])
      bench_error($sformatf("%s: partner restarted the link with an Init while up", NAME));
    restart_expected[RX_DIRECTION] = 0;
    partner_restarts++;
    ack_init_at_restart = ack_init_cycle;
    bench_note($sformatf("%s: restarted by an Init with acknowledge 0", NAME));
    events[11] = 1;
    clear_link();
    load_credits(fields);
    state = LINK_INIT_GOT;
  endfunction

  function automatic void handle_up(flit_t flit, flit_fields_t fields);
    case (fields.kind)
      KIND_INIT: begin
        if (!fields.init_ack) restart_by_partner(fields);
      end

      KIND_RETRY: answer_retry(fields.seq);

      KIND_REPLAY: begin
        if (checking()) begin
          if (++partner_replays_up > retry_requests_sent)
            bench_error($sformatf("%s: partner started a replay at %0d with no retry request",
                                  NAME, fields.seq));
          if (seq_ahead(fields.seq, expected) > REPLAY_WINDOW)
            bench_error($sformatf("%s: partner replays from %0d, beyond the expected %0d",
                                  NAME, fields.seq, expected));
        end
        partner_next  = seq_absolute(fields.seq, accepted_count);
        partner_chain = 1;
        if (retry_wait) begin
          retry_wait = 0;
          retry_due  = 0;
        end
      end

      KIND_IDLE: begin
        if (!retry_wait) take_ack(fields.ack);
      end

      default: begin
        int behind;
        check_sequenced(flit, fields);
        behind = seq_ahead(fields.seq, expected);
        if (fields.seq == expected)
          accept(fields);
        else if (behind >= 1 && behind <= REPLAY_WINDOW)
          ;
        else if (!retry_wait)
          enter_retry_wait();
      end
    endcase
  endfunction

  function automatic void receive_flit(flit_t flit, bit injected);
    flit_fields_t fields;
    string        problem;
    int           decoded;
    bit           good;

    good    = flit_crc_good(flit);
    decoded = good ? flit_decode(flit, fields, problem) : DECODE_ILLEGAL;

    if (!good || decoded == DECODE_ILLEGAL) begin
      if (!injected && corrupted_in_flight[RX_DIRECTION] > 0) begin
        corrupted_in_flight[RX_DIRECTION]--;
        injected = 1;
      end
      crc_errors++;
      events[9] = 1;
      if (!injected && checking())
        bench_error($sformatf("%s: flit from the partner failed its check (%s)", NAME,
                              good ? problem : "CRC"));
      partner_chain = 0;
      if (state != LINK_UP) lost_in_init = 1;
      if (state != LINK_INIT_WAIT && !retry_wait) enter_retry_wait();
      return;
    end

    if (decoded == DECODE_UNCLEAN && checking())
      bench_error($sformatf("%s: partner %s flit has %s", NAME, kind_name(fields.kind), problem));

    case (state)
      LINK_INIT_WAIT, LINK_INIT_GOT: begin
        if (fields.kind == KIND_INIT) begin
          load_credits(fields);
          state = LINK_INIT_GOT;
          if (fields.init_ack) go_up();
        end else if (state == LINK_INIT_GOT) begin
          go_up();
          handle_up(flit, fields);
        end
      end
      default: handle_up(flit, fields);
    endcase

    // Judged after a restart has cleared the counts
    if (fields.kind == KIND_INIT) check_offer(fields);
  endfunction

  // ===========================================================================
  // Receive lanes, deskew and assembly
  // ===========================================================================
  // Only a fault of the partner's stream is an error, not a lane reset
  function automatic void lose_alignment(string reason, bit partner_fault);
    aligned    = 0;
    words_lost = 1;
    events[8]  = 1;
    if (partner_fault && checking())
      bench_error($sformatf("%s: lane alignment lost, %s", NAME, reason));
    if (state != LINK_INIT_WAIT && !retry_wait) enter_retry_wait();
  endfunction

  function automatic int classify(flit_t flit);
    logic [3:0] kind;
    kind = flit[3:0];
    case (kind)
      KIND_PROTOCOL: return seq_absolute(flit[15:8], accepted_count) < partner_top ?
                            CAT_PROTOCOL_REPLAYED : CAT_PROTOCOL;
      KIND_DATA:     return seq_absolute(flit[15:8], accepted_count) < partner_top ?
                            CAT_DATA_REPLAYED : CAT_DATA;
      KIND_IDLE:     return CAT_IDLE;
      KIND_RETRY:    return CAT_RETRY;
      KIND_REPLAY:   return CAT_REPLAY;
      default:       return CAT_INIT;
    endcase
  endfunction

  function automatic void take_word(logic [WORD_BITS-1:0] word);
    rx_group[WORD_BITS*rx_group_word +: WORD_BITS] = word;
    if (rx_group_word >= 2 && rx_group_word % 2 == 0) begin
      pending_t pending;
      pending.flit       = rx_group[FLIT_BITS*(rx_group_word/2 - 1) +: FLIT_BITS];
      pending.injected   = 0;
      pending.after_loss = words_lost;
      words_lost         = 0;
      if (state == LINK_INIT_GOT && linger_flits > 0) begin
        linger_flits--;
        pending.flit     = corrupt(pending.flit);
        pending.injected = 1;
        injected_rx++;
      end else if (take_corruption(0, classify(pending.flit))) begin
        pending.flit     = corrupt(pending.flit);
        pending.injected = 1;
        injected_rx++;
      end
      pending.due = cycle + RX_DELAY;
      rx_pipe.push_back(pending);
    end
    rx_group_word = rx_group_word == GROUP_WORDS - 1 ? 0 : rx_group_word + 1;
    rx_data_words++;
  endfunction

  function automatic void receive_lanes();
    bit all_present;
    int markers;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_clear[lane]) begin
        lane_queue[lane].delete();
        if (aligned) lose_alignment($sformatf("lane %0d reset", lane), 0);
      end else if (rx_valid[lane] && !(rx_lanes[lane][32] && rx_lanes[lane][7:0] != CODE_MARKER)) begin
        lane_queue[lane].push_back(rx_lanes[lane]);
      end
    end

    if (!aligned) begin
      all_present = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        // A lane held at a marker that the others never reach overflows
        // its buffer and lets the marker go
        if (lane_queue[lane].size() > HOLD_LIMIT)
          void'(lane_queue[lane].pop_front());
        while (lane_queue[lane].size() > 0 && !lane_queue[lane][0][32])
          void'(lane_queue[lane].pop_front());
        if (lane_queue[lane].size() == 0) all_present = 0;
      end
      if (all_present) begin
        for (int lane = 0; lane < LANES; lane++) void'(lane_queue[lane].pop_front());
        aligned       = 1;
        rx_data_words = 0;
        rx_group_word = 0;
        marker_wait   = 0;
      end
      return;
    end

    marker_wait++;
    all_present = 1;
    markers     = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() == 0) all_present = 0;
      else if (lane_queue[lane][0][32]) markers++;
    end

    if (all_present) begin
      if (markers == LANES) begin
        for (int lane = 0; lane < LANES; lane++) void'(lane_queue[lane].pop_front());
        if (rx_data_words != MARKER_DATA_WORDS) begin
          lose_alignment($sformatf("marker after %0d data words", rx_data_words), 1);
          aligned = 1;
        end
        rx_data_words = 0;
        rx_group_word = 0;
        marker_wait   = 0;
      end else if (markers == 0) begin
        logic [WORD_BITS-1:0] word;
        lane_word_t           lane_word;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_word = lane_queue[lane].pop_front();
          word[LANE_BITS*lane +: LANE_BITS] = lane_word[31:0];
        end
        take_word(word);
        if (rx_data_words > MARKER_DATA_WORDS)
          lose_alignment($sformatf("no marker after %0d data words", MARKER_DATA_WORDS), 1);
      end else begin
        lose_alignment($sformatf("marker on %0d lanes only", markers), 1);
      end
    end

    if (aligned && marker_wait >= MARKER_TIMEOUT) lose_alignment("marker timeout", 1);
  endfunction

  // ===========================================================================
  // Fabric
  // ===========================================================================
  function automatic void fabric_transfers();
    if (tx_hdr_valid && tx_hdr_ready) tx_header_queue.push_back(tx_hdr);
    if (tx_data_valid && tx_data_ready) tx_carrier_queue.push_back(tx_data);
    if (rx_hdr_valid && rx_hdr_ready) begin
      void'(rx_header_queue.pop_front());
      header_returns++;
    end
    if (rx_data_valid && rx_data_ready) begin
      void'(rx_carrier_queue.pop_front());
      data_returns++;
    end
    if (state == LINK_UP) begin
      if (phantom_headers > 0 && rx_hdr_ready) begin
        phantom_headers--;
        header_returns++;
      end
      if (phantom_carriers > 0 && rx_data_ready) begin
        phantom_carriers--;
        data_returns++;
      end
    end
  endfunction

  // ===========================================================================
  // Clocked behaviour
  // ===========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_link();
      phantom_headers  = 0;
      phantom_carriers = 0;
      reset_lanes();
      restart_request = 0;
      quiet_until     = cycle + QUIET_CYCLES;
      link_up       <= 1'b0;
      tx_lanes      <= '0;
      tx_hdr_ready  <= 1'b0;
      tx_data_ready <= 1'b0;
      rx_hdr_valid  <= 1'b0;
      rx_data_valid <= 1'b0;
      rx_hdr        <= '0;
      rx_data       <= '0;
      status_event  <= '0;
      lanes_aligned <= 1'b0;
    end else begin
      cycle++;
      events = '0;

      fabric_transfers();

      if (restart_request) begin
        restart_request = 0;
        clear_link();
      end

      receive_lanes();
      while (rx_pipe.size() > 0 && rx_pipe[0].due <= cycle) begin
        pending_t pending;
        pending = rx_pipe.pop_front();
        if (pending.after_loss) partner_chain = 0;

        // Judged at the decision, as the state may change while the flit waits
        if (lose_first_sequenced_rx && state == LINK_INIT_GOT &&
            !(pending.flit[3:0] == KIND_INIT && !pending.flit[H0_CTL_LSB + CTL_INIT_ACK])) begin
          lose_first_sequenced_rx = !(pending.flit[3:0] inside {KIND_PROTOCOL, KIND_DATA});
          lost_ahead_rx++;
          pending.flit     = corrupt(pending.flit);
          pending.injected = 1;
          injected_rx++;
        end

        if (cycle < quiet_until) begin
          if (!pending.injected && !flit_crc_good(pending.flit) && corrupted_in_flight[RX_DIRECTION] > 0)
            corrupted_in_flight[RX_DIRECTION]--;
        end else begin
          receive_flit(pending.flit, pending.injected);
        end
      end

      if (state == LINK_UP && retry_wait && !retry_due) begin
        retry_timer--;
        if (retry_timer <= 0) retry_due = 1;
      end

      if (!hold_ack) held_ack_count = accepted_count;

      transmit_word();
      tx_lanes <= tx_pipe.pop_front();

      link_up       <= state == LINK_UP;
      lanes_aligned <= aligned;
      status_event  <= events;
      // Held headers are taken without limit, so that the fabric keeps
      // offering the carriers of later transfers.
      tx_hdr_ready  <= state == LINK_UP && (tx_header_queue.size() < TX_HDR_ENTRIES || data_flits_only);
      tx_data_ready <= state == LINK_UP && tx_carrier_queue.size() < TX_CAR_ENTRIES;
      rx_hdr_valid  <= state == LINK_UP && phantom_headers == 0 && rx_header_queue.size() > 0 &&
                       rx_header_queue[0].visible <= cycle;
      rx_data_valid <= state == LINK_UP && phantom_carriers == 0 && rx_carrier_queue.size() > 0 &&
                       rx_carrier_queue[0].visible <= cycle;
      rx_hdr        <= rx_header_queue.size() > 0 ? rx_header_queue[0].data[95:0] : '0;
      rx_data       <= rx_carrier_queue.size() > 0 ? rx_carrier_queue[0].data : '0;
    end
  end

endmodule
