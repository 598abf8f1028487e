`timescale 1ns/1ps
package sar_tb_env;
  import sar_tb_pkg::*;

  // RUN CONTROL
  int  errors;
  int  error_limit = 20;
  real fab_period_ns = 0.941;
  bit  verbose;

  function automatic int now_cycle();
    return int'($floor(($realtime + 0.0005) / fab_period_ns));
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", now_cycle(), msg);
  endfunction

  function automatic void info(string msg);
    $display("[%0d] %s", now_cycle(), msg);
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // CONFIGURATION AS WRITTEN
  typedef struct {
    bit en;
    int dport;
    int dctx;
    int base;
    int ts;
  } in_ctx_t;

  typedef struct {
    bit en;
    int base;
    int size;
  } eg_ctx_t;

  in_ctx_t in_ctx [NPORT][NCTX];
  eg_ctx_t eg_ctx [NPORT][NCTX];
  int      in_cal [NPORT][2][CAL_ENTRIES];   // context, or -1
  int      eg_cal [NPORT][2][CAL_ENTRIES];
  int      instance_id;
  int      egress_offset = 32;
  int      rx_filter = 'hF;
  bit      port_ready [NPORT];                // as the bench has brought it up
  int      port_up_at [NPORT] = '{-1, -1, -1, -1};  // partition surely out of reset from here, -1 while disabled
  bit      eg_phase_known [NPORT];            // the partition took an egress_sync since the last lock
  bit      eg_phase_joined [NPORT];           // and that was a later round start, not the lock's

  // Page switches: the new page holds for rounds that start after 'to',
  // the old one for rounds that start before 'from'.
  typedef struct {
    bit pending;
    int page;
    int from;
    int to;
  } page_switch_t;

  int           in_page [NPORT];
  int           eg_page [NPORT];
  page_switch_t in_switch [NPORT];
  page_switch_t eg_switch [NPORT];

  // CLIENTS
  real client_rate [NPORT][NCTX];        // words per ns, 0 for none
  real client_phase [NPORT][NCTX];       // ns from the start to the first word
  real client_jitter_ns [NPORT][NCTX];   // each word this much early or late at most
  bit  clients_changed [NPORT];          // rates changed while traffic runs
  bit  send_now [NPORT];                 // send a word in the next cycle, ahead of time if need be
  // Words sent at set cycles instead of the clients' schedule
  typedef struct { int cycle; int ctx; } scripted_t;
  scripted_t scripted_q [NPORT][$];
  bit        scripted_on [NPORT];
  int  inject_ctx [NPORT] = '{-1, -1, -1, -1};  // one word of this context once no client sends
  int  burst_ctx [NPORT];                // words owed at once to this context
  int  burst_words [NPORT];
  int  sent [NPORT][NCTX];               // words sent so far
  int  sent_cycle [NPORT][NCTX][$];      // fab cycle of each word
  bit  traffic_on;

  typedef struct {
    int from;
    int to;
  } window_t;

  window_t rx_loss [NPORT][$];           // words sent in these may be lost
  window_t port_transition [NPORT][$];   // port readiness unsure
  window_t ctx_transition [NPORT][NCTX][$];  // context enable unsure
  window_t tx_loss [NPORT][$];           // mapper words released in these may be lost

  // Window lookups index the queues in place, since a queue argument is copied
  function automatic bit in_rx_loss(int port, int cycle);
    for (int i = 0; i < rx_loss[port].size(); i++) if (cycle >= rx_loss[port][i].from && cycle <= rx_loss[port][i].to) return 1;
    return 0;
  endfunction

  function automatic bit in_tx_loss(int port, int cycle);
    for (int i = 0; i < tx_loss[port].size(); i++) if (cycle >= tx_loss[port][i].from && cycle <= tx_loss[port][i].to) return 1;
    return 0;
  endfunction

  function automatic bit in_port_transition(int port, int cycle);
    for (int i = 0; i < port_transition[port].size(); i++)
      if (cycle >= port_transition[port][i].from && cycle <= port_transition[port][i].to) return 1;
    return 0;
  endfunction

  function automatic bit in_ctx_transition(int port, int ctx, int cycle);
    for (int i = 0; i < ctx_transition[port][ctx].size(); i++)
      if (cycle >= ctx_transition[port][ctx][i].from && cycle <= ctx_transition[port][ctx][i].to) return 1;
    return 0;
  endfunction

  // Words of a context sent up to a cycle
  function automatic int sent_by(int port, int ctx, int cycle);
    int lo = 0;
    int hi = sent_cycle[port][ctx].size();
    while (lo < hi) begin
      int mid = (lo + hi) / 2;
      if (sent_cycle[port][ctx][mid] <= cycle) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  function automatic bit word_may_be_lost(int port, int ctx, int n);
    if (n >= sent_cycle[port][ctx].size()) return 0;
    return in_rx_loss(port, sent_cycle[port][ctx][n]);
  endfunction

  // EXPECTED COUNTERS
  // Each counter is expected within [lo, hi]; an exact event raises both.
  int xp_lo [NPORT][C_NUM];
  int xp_hi [NPORT][C_NUM];
  int xt_lo [T_NUM];
  int xt_hi [T_NUM];
  bit xp_unchecked [NPORT][C_NUM];       // counters a run cannot predict
  bit xt_unchecked [T_NUM];

  function automatic void expect_port(int port, int counter, int lo, int hi);
    xp_lo[port][counter] += lo;
    xp_hi[port][counter] += hi;
  endfunction

  function automatic void expect_top(int counter, int lo, int hi);
    xt_lo[counter] += lo;
    xt_hi[counter] += hi;
  endfunction

  function automatic void clear_port_expectations(int port);
    for (int i = 0; i < C_NUM; i++) begin
      xp_lo[port][i] = 0;
      xp_hi[port][i] = 0;
    end
  endfunction

  // INGRESS MODEL
  localparam int IG_OFF  = 0;
  localparam int IG_WAIT = 1;
  localparam int IG_RUN  = 2;

  int ig_state   [NPORT][NCTX];
  int ig_seq     [NPORT][NCTX];
  int ig_offset  [NPORT][NCTX];   // stream byte offset of the next expected byte
  int ig_min_word [NPORT][NCTX];  // after an enable, the first word the ring can hold
  bit ig_fresh   [NPORT][NCTX];   // enabled, no cell yet
  bit ig_loose   [NPORT][NCTX];   // fill bounds not checked (words lost)
  int ig_enable_cycle [NPORT][NCTX];
  int ig_cells   [NPORT][NCTX];
  int ig_counts  [NPORT][NCTX][MAX_COUNT + 1];   // histogram of counts
  int ig_underruns [NPORT][NCTX];
  int ig_starts  [NPORT][NCTX];
  int ig_peak_fill [NPORT][NCTX];
  bit streams_whole;              // a started context may discard no word
  int first_visit_idle [NPORT][NCTX];   // visits without a cell between an enable and the first cell
  int port_check_from [NPORT];    // cells of a port before this cycle are not modelled

  int round_start_cycle;          // start of slot 0 of ports 0 and 1

  // A context's enable took effect somewhere in [from, to]
  function automatic void ingress_enabled(int port, int ctx, int from, int to);
    ig_state[port][ctx]        = IG_WAIT;
    ig_seq[port][ctx]          = 0;
    ig_fresh[port][ctx]        = 1;
    ig_loose[port][ctx]        = 0;
    ig_enable_cycle[port][ctx] = to;
    first_visit_idle[port][ctx] = 0;
    // Words still in the crossing at the enable may land in the ring
    ig_min_word[port][ctx]     = sent_by(port, ctx, from - 100);
    ig_offset[port][ctx]       = 16 * ig_min_word[port][ctx];
  endfunction

  function automatic void ingress_disabled(int port, int ctx);
    ig_state[port][ctx] = IG_OFF;
  endfunction

  // EGRESS MODEL
  localparam int CELL_PENDING   = 0;
  localparam int CELL_DELIVERED = 1;
  localparam int CELL_DROPPED   = 2;

  // Reasons why a cell may not appear at the mapper, as a bit mask
  localparam int OPT_FLUSH      = 1;   // may be flushed by the aligner
  localparam int OPT_CONGESTION = 2;   // may be dropped for write-queue space
  localparam int OPT_SPACE      = 4;   // may be refused for ring space
  localparam int OPT_DISABLED   = 8;   // may find its context disabled

  typedef struct {
    payload_bits_t payload;
    int count;
    int seq;
    int t_rx;
    int optional;
    int state;
    bit space_drop;   // refused for ring space for certain
    int room;         // ring bytes to spare at its arrival, at least
  } eg_cell_t;

  eg_cell_t eg_cells  [NPORT][NCTX][$];  // every cell sent to the context since its enable
  int       eg_head   [NPORT][NCTX];     // cell holding the next mapper byte
  int       eg_pos    [NPORT][NCTX];     // byte in that cell
  int       eg_alloc  [NPORT][NCTX];     // bytes of cells accepted for certain
  int       eg_alloc_opt [NPORT][NCTX];  // and of optional ones
  int       eg_released [NPORT][NCTX];   // bytes seen or skipped at the mapper
  int       eg_words  [NPORT][NCTX];     // mapper words seen
  int       eg_words_port [NPORT];
  int       eg_taken  [NPORT];           // words taken at the mapper pins since the partition's reset
  int       eg_taken_cycle [NPORT];      // and the cycle of the last
  bit       eg_fresh  [NPORT][NCTX];     // enabled, no mapper word seen since
  int       eg_enable_from [NPORT][NCTX];  // start of the last enabling write
  bit       eg_congestion_window;        // cells may be dropped for write-queue space
  bit       eg_congestion_ports [NPORT]; // egress ports that may see it
  window_t  eg_transition [NPORT][NCTX][$];  // egress context enable unsure

  // Cell loss that a run injects or allows, per destination
  window_t  rx_drop_window [$];          // released cells arriving in these are optional

  // ADMISSION OF ONE EGRESS PORT
  // Cells of admission_port for contexts that are not enabled never reach a
  // write queue, so only two rules drop them before their request: two
  // requests of the port in the 10 cycles before, and a lane 0 cell for the
  // port in the same cell slot. Cells are released in pairs, lane 0 first,
  // at a fixed lag behind their arrival at the pins.
  int admission_port = -1;
  int admission_cells;
  int admission_requests;
  int admission_drops;
  int admission_unjudged;                // cells of the port that met another doubt
  int admission_newest = -100;           // the last two requests
  int admission_older = -100;
  int admission_slot = -100;             // arrival of the last cell of the port

  function automatic void admit_cell(int t, bit judged);
    bit same_slot = t == admission_slot;
    admission_slot = t;
    if (!judged) begin
      admission_unjudged++;
      return;
    end
    admission_cells++;
    if (same_slot || t - admission_older <= 10) begin
      admission_drops++;
    end else begin
      admission_requests++;
      admission_older = admission_newest;
      admission_newest = t;
    end
  endfunction

  // Cells that arrived from 'from' on may have met the enabled context
  function automatic bit in_eg_transition(int port, int ctx, int cycle);
    for (int i = 0; i < eg_transition[port][ctx].size(); i++)
      if (cycle >= eg_transition[port][ctx][i].from && cycle <= eg_transition[port][ctx][i].to) return 1;
    return 0;
  endfunction

  function automatic bit in_rx_drop(int cycle);
    foreach (rx_drop_window[i]) if (cycle >= rx_drop_window[i].from && cycle <= rx_drop_window[i].to) return 1;
    return 0;
  endfunction

  function automatic void egress_enabled(int port, int ctx, int from, int to);
    eg_cell_t keep [$];
    eg_cell_t old [$];
    for (int i = 0; i < eg_cells[port][ctx].size(); i++)
      if (eg_cells[port][ctx][i].t_rx >= from && eg_cells[port][ctx][i].optional != 0) keep.push_back(eg_cells[port][ctx][i]);
      else old.push_back(eg_cells[port][ctx][i]);
    if (old.size() > 0) begin
      eg_cells[port][ctx] = old;
      resolve_context(port, ctx);
    end
    eg_cells[port][ctx] = keep;
    eg_head[port][ctx]         = 0;
    eg_pos[port][ctx]          = 0;
    eg_alloc[port][ctx]        = 0;
    eg_alloc_opt[port][ctx]    = 0;
    foreach (keep[i]) eg_alloc_opt[port][ctx] += keep[i].count;
    eg_released[port][ctx]     = 0;
    eg_words[port][ctx]        = 0;
    eg_fresh[port][ctx]        = 1;
    eg_enable_from[port][ctx]  = from;
    pacer_reset(port, ctx);
  endfunction

  function automatic void mark_optional_since(int t, int reason);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++)
        for (int i = eg_cells[p][c].size() - 1; i >= 0 && eg_cells[p][c][i].t_rx >= t; i--)
          if (eg_cells[p][c][i].state == CELL_PENDING && eg_cells[p][c][i].optional == 0) begin
            eg_cells[p][c][i].optional = reason;
            eg_alloc[p][c]     -= eg_cells[p][c][i].count;
            eg_alloc_opt[p][c] += eg_cells[p][c][i].count;
          end
  endfunction

  // PACER MODEL
  // Each context keeps the modulator states that still agree with what
  // the mapper has shown.
  pacer_t pac [NPORT][NCTX][$];
  bit     pac_exact [NPORT][NCTX];
  int     pac_obs   [NPORT][NCTX];        // words seen since the last visit's sample
  int     pac_visits [NPORT][NCTX];
  int     pac_gap   [NPORT][NCTX];        // cycles to the context's next visit

  function automatic void pacer_reset(int port, int ctx);
    pacer_t s;
    pac[port][ctx].delete();
    s = '{held: 0, e1: 0, e2: 0, started: 0, underruns: 0, committed: 0};
    pac[port][ctx].push_back(s);
    pac_exact[port][ctx]  = 1;
    pac_obs[port][ctx]    = 0;
    pac_visits[port][ctx] = 0;
  endfunction

  typedef struct {
    int ctx;
    int t;          // estimated visit cycle
    int sample;     // cycle at which its released words have all been shown
    bit unsure;     // the visit may not have happened
  } visit_t;

  visit_t visits [NPORT][$];   // in order of sample cycle

  function automatic void add_visit(int port, int ctx, int t, bit unsure);
    visit_t v;
    int i;
    if (pac_gap[port][ctx] < 320) pac_exact[port][ctx] = 0;
    v = '{ctx: ctx, t: t, sample: t + pac_gap[port][ctx] / 2, unsure: unsure};
    i = visits[port].size();
    while (i > 0 && visits[port][i - 1].sample > v.sample) i--;
    visits[port].insert(i, v);
  endfunction

  // A partition reset empties every table and clears its counters
  function automatic void partition_reset(int port);
    for (int c = 0; c < NCTX; c++) begin
      in_ctx[port][c]   = '{en: 0, dport: 0, dctx: 0, base: 0, ts: 0};
      eg_ctx[port][c]   = '{en: 0, base: 0, size: 0};
      ig_state[port][c] = IG_OFF;
      eg_cells[port][c].delete();
      eg_head[port][c]  = 0;
      eg_pos[port][c]   = 0;
      pac_exact[port][c] = 0;
    end
    for (int g = 0; g < 2; g++)
      for (int e = 0; e < CAL_ENTRIES; e++) begin
        in_cal[port][g][e] = -1;
        eg_cal[port][g][e] = -1;
      end
    in_page[port] = 0;
    eg_page[port] = 0;
    in_switch[port].pending = 0;
    eg_switch[port].pending = 0;
    visits[port].delete();
    eg_taken[port] = 0;
    clear_port_expectations(port);
    for (int i = 0; i < C_NUM; i++) xp_unchecked[port][i] = 0;
  endfunction

  // ALIGNER MODEL OUTPUTS
  bit aligner_locked;
  int aligner_frame;
  int aligner_lock_count;

  // EGRESS CALENDAR PLACEMENT
  // Cells of slot s of a port on the first cell slot (ports 0 and 1) reach
  // the aligner 8 + 8s cycles after the marker, those of ports 2 and 3 four
  // cycles later. The egress round starts egress_offset cycles after the
  // marker, so the arrival slot counted from that start follows.
  function automatic int arrival_slot(int src_port, int slot, int offset);
    int cycles = 8 + 8 * slot + ((src_port >= 2) ? 4 : 0) - offset;
    return (cycles >= 0) ? cycles / 8 : -((-cycles + 7) / 8);
  endfunction

  // Egress slots of one context: the same lead after each of its arrivals,
  // within 40 to 50 slots, so evenly spaced ingress slots give evenly
  // spaced egress slots. With several TS a lead of 40 to 50 slots puts a
  // visit near another arrival, so the lead is taken that leaves the
  // commit latency (3 slots) behind the last arrival and the most room
  // before the next one, up to 8 slots. A run whose traffic breaks the switch-wide rule
  // anyway may take any lead. Returns the lead, or -1.
  function automatic int egress_slot_of(int src_port, int slot, int lead);
    return ((arrival_slot(src_port, slot, egress_offset) + lead) % ROUND_SLOTS + ROUND_SLOTS) % ROUND_SLOTS;
  endfunction

  function automatic int lead_margin(int src_port, int slots [8], int k, int d);
    int margin = ROUND_SLOTS;
    for (int j = 0; j < k; j++) begin
      int e = egress_slot_of(src_port, slots[j], d);
      for (int i = 0; i < k; i++) begin
        int since = ((e - egress_slot_of(src_port, slots[i], 0)) % ROUND_SLOTS + ROUND_SLOTS) % ROUND_SLOTS;
        int ahead = (ROUND_SLOTS - since) % ROUND_SLOTS;
        margin = min_int(margin, min_int(since - 3, ahead));
      end
    end
    // Beyond 8 slots the planned lead decides
    return min_int(margin, 8);
  endfunction

  function automatic int place_egress_lead(int dport, int page, int src_port, int slots [8], int k, int lead, bit strict);
    int  margin [ROUND_SLOTS];
    bit  tried [ROUND_SLOTS];
    for (int d = 0; d < ROUND_SLOTS; d++) begin
      margin[d] = lead_margin(src_port, slots, k, d);
      tried[d]  = strict && (d < 40 || d > 50);
    end
    forever begin
      int best = -1;
      bit ok = 1;
      for (int d = 0; d < ROUND_SLOTS; d++)
        if (!tried[d] && (best < 0 || margin[d] > margin[best] ||
                          (margin[d] == margin[best] && (d - lead) * (d - lead) < (best - lead) * (best - lead))))
          best = d;
      if (best < 0) return -1;
      tried[best] = 1;
      for (int j = 0; j < k && ok; j++) begin
        int e = egress_slot_of(src_port, slots[j], best);
        if (eg_cal[dport][page][e] >= 0) ok = 0;
        for (int m = 0; m < j && ok; m++) if (egress_slot_of(src_port, slots[m], best) == e) ok = 0;
      end
      if (ok) return best;
    end
  endfunction

  // PLANE LOOP
  localparam int F_MARKER_TO_IDLE = 0;   // a marker becomes an idle cell
  localparam int F_MARKER_REMOVE  = 1;   // a marker cell is lost from the plane
  localparam int F_FRAME          = 2;   // a marker's frame number is wrong
  localparam int F_DATA_TO_IDLE   = 3;   // a data cell becomes an idle cell
  localparam int F_BIP            = 4;   // a data cell's header check is wrong
  localparam int F_TYPE3          = 5;   // a data cell's type is 3
  localparam int F_COUNT          = 6;   // a data cell's count is 103
  localparam int F_FRAME_BACK     = 7;   // a marker carries the previous frame number
  localparam int F_STALL          = 8;   // the plane falls 8 words behind after a marker

  typedef struct {
    int kind;
    int plane;      // -1 for either
    int after;      // first cycle at which it may apply
    int dport;      // data faults: destination of the cell
    int dctx;
    int done_cycle; // -1 until applied
  } fault_t;

  fault_t faults [$];
  int     loop_delay [2] = '{24, 24};
  bit     loop_connected = 1;

  // While fill_dport is set, the loop turns every idle cell into a data
  // cell for that destination, as traffic from the rest of the switch
  int     fill_dport = -1;
  int     fill_dctx;
  int     fill_cells;

  function automatic void add_fault(int kind, int plane, int after, int dport = -1, int dctx = -1);
    fault_t f = '{kind: kind, plane: plane, after: after, dport: dport, dctx: dctx, done_cycle: -1};
    faults.push_back(f);
  endfunction

  // EGRESS COUNTERS OF ONE CONTEXT
  // Called when a context's cells are done with: at the end of a run, or
  // before an enable clears them.
  function automatic void resolve_context(int p, int c);
    int gaps [2];
    for (int variant = 0; variant < 2; variant++) begin
      bit have = 0;
      int next = 0;
      gaps[variant] = 0;
      for (int i = 0; i < eg_cells[p][c].size(); i++) begin
        eg_cell_t e = eg_cells[p][c][i];
        bit reached;
        bit mayskip = (e.optional & (OPT_FLUSH | OPT_CONGESTION)) != 0;
        if (e.space_drop || e.state == CELL_DELIVERED) reached = 1;
        else if (e.state == CELL_DROPPED) reached = mayskip ? ((e.optional & (OPT_SPACE | OPT_DISABLED)) != 0 && variant == 0) : 1;
        else reached = (e.optional == 0) ? 1 : (variant == 0);
        if (!reached) continue;
        if (have && e.seq != next) gaps[variant]++;
        next = (e.seq + 1) % 65536;
        have = 1;
      end
    end
    expect_port(p, C_EG_SEQ_GAP, (gaps[0] < gaps[1]) ? gaps[0] : gaps[1], (gaps[0] > gaps[1]) ? gaps[0] : gaps[1]);

    for (int i = 0; i < eg_cells[p][c].size(); i++) begin
      eg_cell_t e = eg_cells[p][c][i];
      int reasons = e.optional;
      bit single = reasons == OPT_FLUSH || reasons == OPT_CONGESTION || reasons == OPT_SPACE || reasons == OPT_DISABLED;
      if (e.space_drop) begin
        expect_port(p, C_EG_DROP_SPACE, 1, 1);
      end else if (e.state == CELL_DELIVERED || (e.state == CELL_PENDING && reasons == 0)) begin
        expect_port(p, C_EG_ACCEPT, 1, 1);
      end else begin
        bit dropped = e.state == CELL_DROPPED;
        if (!dropped) expect_port(p, C_EG_ACCEPT, 0, 1);
        if (reasons & OPT_SPACE)      expect_port(p, C_EG_DROP_SPACE, (dropped && single) ? 1 : 0, 1);
        if (reasons & OPT_DISABLED)   expect_port(p, C_EG_DROP_DISABLED, (dropped && single) ? 1 : 0, 1);
        if (reasons & OPT_CONGESTION) expect_top(T_CONGESTION_DROP, (dropped && single) ? 1 : 0, 1);
      end
    end

    if (pac_exact[p][c]) begin
      int lo = pac[p][c][0].underruns;
      int hi = lo;
      for (int k = 0; k < pac[p][c].size(); k++) begin
        if (pac[p][c][k].underruns < lo) lo = pac[p][c][k].underruns;
        if (pac[p][c][k].underruns > hi) hi = pac[p][c][k].underruns;
      end
      expect_port(p, C_EG_UNDERRUN, lo, hi);
    end else if (eg_cells[p][c].size() > 0) begin
      xp_unchecked[p][C_EG_UNDERRUN] = 1;
    end
  endfunction

  // Measured lag between a word at the demapper pins and a visit that counts it
  int lookback_min = 0;
  int lookback_max = 1 << 30;

  // Cycle of the last fab reset assertion, -1 before one
  int fab_reset_cycle = -1;

  // Mapper words after their visit, in cycles, of every port and of the
  // ports that joined a running egress round
  int release_timed;
  int release_lag_min = 1 << 30;
  int release_lag_max = -(1 << 30);
  int joined_timed [NPORT];
  int joined_lag_min [NPORT] = '{default: 1 << 30};
  int joined_lag_max [NPORT] = '{default: -(1 << 30)};

  // SUMMARY OF RESULTS
  int words_checked;

endpackage
