`timescale 1ns/1ps
module tb_map_monitor #(
  parameter int PORT = 0
) (
  input logic         tx_clk,
  input logic         tx_rst_n,
  input logic         fab_clk,
  input logic [127:0] data,
  input logic [6:0]   ctx,
  input logic         valid
);
  import sar_tb_pkg::*;
  import sar_tb_env::*;

  // Visit timing allowance: cells that reached the planes this long before
  // the estimated visit are committed for certain, and cells later than the
  // second figure are not.
  localparam int COMMIT_SURE  = 96;
  localparam int COMMIT_LATE  = 32;
  localparam int MAX_STATES   = 32;
  localparam int RESYNC_WORDS = 512;
  localparam int LOSS_WORDS   = 64;

  // A released word is shown from its slot's start on, and at most this
  // many cycles after the visit
  localparam int RELEASE_LAG  = 160;

  int masks [8] = '{0, 1, 2, 4, 3, 5, 6, 7};
  int reset_edges;
  bit muted [NCTX];

  // STREAM MATCHING
  // Walks the context's cells from the cursor: skips the optional cells that
  // 'mask' picks and then 'skip' words, and gathers the next 16 bytes. With
  // commit set it also marks the cells and moves the cursor.
  function automatic bit walk(int c, int mask, int skip, bit commit, output logic [127:0] w);
    int h = eg_head[PORT][c];
    int pos = eg_pos[PORT][c];
    int n = 0;
    int k = 0;
    int skip_bytes = 16 * skip;
    w = '0;
    while (n < 16) begin
      int count;
      int take;
      if (h >= eg_cells[PORT][c].size()) return 0;
      if (pos == 0) begin
        if (eg_cells[PORT][c][h].state == CELL_DROPPED) begin
          h++;
          continue;
        end
        if (eg_cells[PORT][c][h].optional != 0 && eg_cells[PORT][c][h].state == CELL_PENDING) begin
          if (k < 3 && mask[k]) begin
            if (commit) eg_cells[PORT][c][h].state = CELL_DROPPED;
            k++;
            h++;
            continue;
          end
          k++;
        end
      end
      count = eg_cells[PORT][c][h].count;
      if (commit) eg_cells[PORT][c][h].state = CELL_DELIVERED;
      if (skip_bytes > 0) begin
        take = (skip_bytes < count - pos) ? skip_bytes : count - pos;
        skip_bytes -= take;
      end else begin
        take = (16 - n < count - pos) ? 16 - n : count - pos;
        for (int m = 0; m < take; m++)
          w[127 - 8 * (n + m) -: 8] = payload_byte(eg_cells[PORT][c][h].payload, pos + m);
        n += take;
      end
      pos += take;
      if (pos == count) begin
        h++;
        pos = 0;
      end
    end
    if (commit) begin
      eg_head[PORT][c] = h;
      eg_pos[PORT][c]  = pos;
    end
    return 1;
  endfunction

  function automatic bit try_word(int c, logic [127:0] word, int skip);
    logic [127:0] expected;
    for (int i = 0; i < 8; i++) begin
      if (walk(c, masks[i], skip, 0, expected) && expected === word) begin
        void'(walk(c, masks[i], skip, 1, expected));
        return 1;
      end
    end
    return 0;
  endfunction

  // RELEASE TIMING
  // Judged once the partition has taken an egress_sync: the lock's, or the
  // start of a later round for a port that came up after the lock. Before
  // that it counts rounds from its own reset release.
  function automatic void release_timing(int c, int t, string where);
    int lag;
    if (!eg_phase_known[PORT] || pac_gap[PORT][c] < 320 || in_tx_loss(PORT, t)) return;
    for (int i = 0; i < visits[PORT].size(); i++) begin
      if (visits[PORT][i].ctx != c) continue;
      if (visits[PORT][i].unsure) return;
      lag = t - visits[PORT][i].t;
      if (lag < -8 || lag > RELEASE_LAG)
        fail($sformatf("%s: shown %0d cycles after the visit of cycle %0d, expected -8 to %0d", where, lag,
                       visits[PORT][i].t, RELEASE_LAG));
      release_timed++;
      release_lag_min = min_int(release_lag_min, lag);
      release_lag_max = max_int(release_lag_max, lag);
      if (eg_phase_joined[PORT]) begin
        joined_timed[PORT]++;
        joined_lag_min[PORT] = min_int(joined_lag_min[PORT], lag);
        joined_lag_max[PORT] = max_int(joined_lag_max[PORT], lag);
      end
      return;
    end
  endfunction

  // FIRST WORD AFTER AN ENABLE
  // A context starts once A has first reached T + 64, and A holds only bytes
  // of cells that arrived since the enable
  function automatic void start_after_enable(int c, string where);
    int ring = 32 * eg_ctx[PORT][c].size;
    int start_level = (ring - 112) / 2 + 64;
    int arrived = 0;
    for (int i = 0; i < eg_cells[PORT][c].size(); i++)
      if (!eg_cells[PORT][c][i].space_drop) arrived += eg_cells[PORT][c][i].count;
    if (arrived < start_level)
      fail($sformatf("%s: shown with at most %0d bytes committed since the enable, below the start level of %0d",
                     where, arrived, start_level));
  endfunction

  function automatic void shown(int c, logic [127:0] word, int t);
    logic [127:0] expected;
    bit lossy = in_tx_loss(PORT, t);
    int skipped = -1;
    string where = $sformatf("mapper %0d context %0d word %0d", PORT, c, eg_words[PORT][c]);

    // The flush of a fab reset takes effect at the next tx_clk edge, so the
    // word before it may be shown in the reset's first cycles
    if (fab_reset_cycle >= 0 && t >= fab_reset_cycle && t <= fab_reset_cycle + 2) return;

    if (verbose) info($sformatf("mapper %0d context %0d: word", PORT, c));
    eg_words_port[PORT]++;
    expect_port(PORT, C_EG_WORDS_OUT, 1, 1);
    pac_obs[PORT][c]++;
    release_timing(c, t, where);

    if (!eg_ctx[PORT][c].en && !in_eg_transition(PORT, c, t)) begin
      fail($sformatf("%s: word for an egress context that is not enabled", where));
      return;
    end

    if (eg_fresh[PORT][c] && eg_ctx[PORT][c].en) begin
      eg_fresh[PORT][c] = 0;
      where = {where, $sformatf(" (the first since the enable of cycle %0d)", eg_enable_from[PORT][c])};
      start_after_enable(c, where);
    end

    if (try_word(c, word, 0)) begin
      skipped = 0;
    end else if (lossy) begin
      for (int s = 1; s <= LOSS_WORDS && skipped < 0; s++)
        if (try_word(c, word, s)) skipped = s;
      if (skipped > 0) begin
        expect_port(PORT, C_EG_WORDS_OUT, 0, skipped);
        pac_exact[PORT][c] = 0;
      end
    end

    if (skipped < 0) begin
      if (!muted[c]) begin
        if (walk(c, 0, 0, 0, expected))
          fail($sformatf("%s: %032h, expected %032h (cell seq %0d, which had at least %0d bytes of ring to spare)", where, word,
                         expected, eg_cells[PORT][c][eg_head[PORT][c]].seq, eg_cells[PORT][c][eg_head[PORT][c]].room));
        else
          fail($sformatf("%s: %032h, but no cell holds these bytes yet", where, word));
      end
      muted[c] = 1;
      pac_exact[PORT][c] = 0;
      for (int s = 1; s <= RESYNC_WORDS && skipped < 0; s++)
        if (try_word(c, word, s)) skipped = s;
      if (skipped < 0) return;
      info($sformatf("mapper %0d context %0d: back in step after %0d words", PORT, c, skipped));
    end

    muted[c] = 0;
    eg_words[PORT][c]++;
    eg_released[PORT][c] += 16 * (1 + skipped);
    words_checked++;
  endfunction

  // PACER CHECK AT EACH VISIT
  function automatic bit same_state(pacer_t a, pacer_t b);
    return a.held == b.held && a.e1 == b.e1 && a.e2 == b.e2 && a.started == b.started &&
           a.committed == b.committed && a.underruns == b.underruns;
  endfunction

  // Adds the bytes of cells up to index 'upto'; 0 if one of them is undecided
  function automatic bit commit_cells(int c, ref pacer_t s, input int upto);
    for (int i = s.committed; i < upto; i++) begin
      eg_cell_t e = eg_cells[PORT][c][i];
      if (e.state == CELL_DROPPED) continue;
      if (e.optional != 0 && e.state == CELL_PENDING) return 0;
      s.held += e.count;
    end
    s.committed = upto;
    return 1;
  endfunction

  function automatic void evaluate(visit_t v);
    int     c = v.ctx;
    int     observed = 16 * pac_obs[PORT][c];
    int     ring = 32 * eg_ctx[PORT][c].size;
    int     sure = 0;
    int     late = 0;
    pacer_t next [$];
    string  models = "";

    pac_obs[PORT][c] = 0;
    pac_visits[PORT][c]++;
    // Visits closer than this cannot be told apart at the mapper, whose
    // words may lag a visit by several slots when the egress FIFO is busy
    if (pac_gap[PORT][c] < 320) return;
    if (verbose) info($sformatf("mapper %0d context %0d: visit at %0d%s shows %0d bytes", PORT, c, v.t,
                                v.unsure ? " (unsure)" : "", observed));
    if (observed > 192)
      fail($sformatf("mapper %0d context %0d: %0d bytes released at one visit", PORT, c, observed));
    if (!pac_exact[PORT][c] || !eg_ctx[PORT][c].en) return;

    for (int i = 0; i < eg_cells[PORT][c].size(); i++) begin
      if (eg_cells[PORT][c][i].t_rx <= v.t - COMMIT_SURE) sure = i + 1;
      if (eg_cells[PORT][c][i].t_rx <= v.t + COMMIT_LATE) late = i + 1;
    end

    for (int k = 0; k < pac[PORT][c].size(); k++) begin
      pacer_t base = pac[PORT][c][k];
      int first = (base.committed > sure) ? base.committed : sure;
      int last  = (base.committed > late) ? base.committed : late;
      for (int j = first; j <= last; j++) begin
        pacer_t s = base;
        if (!commit_cells(c, s, j)) begin
          pac_exact[PORT][c] = 0;
          return;
        end
        for (int visited = v.unsure ? 0 : 1; visited <= 1; visited++) begin
          pacer_t r = s;
          int y = visited ? pacer_visit(r, ring) : 0;
          bit dup = 0;
          if (visited && r.started) models = {models, $sformatf(" %0d (A %0d)", y, s.held)};
          if (visited && !r.started) models = {models, $sformatf(" %0d (A %0d, not started)", y, s.held)};
          if (y != observed) continue;
          foreach (next[m]) if (same_state(next[m], r)) dup = 1;
          if (!dup) next.push_back(r);
        end
      end
    end

    if (next.size() == 0) begin
      fail($sformatf("mapper %0d context %0d: %0d bytes released at the visit of cycle %0d, the modulator gives%s, ring %0d bytes",
                     PORT, c, observed, v.t, models, ring));
      pac_exact[PORT][c] = 0;
      return;
    end
    if (next.size() > MAX_STATES) pac_exact[PORT][c] = 0;
    pac[PORT][c] = next;
  endfunction

  // SAMPLING
  // Words and visits are checked in processes of their own, so that the
  // sampling that runs every cycle stays small.
  event         word_seen;
  event         visit_due;
  logic [127:0] seen_data;
  int           seen_ctx;
  int           seen_cycle;

  always @(word_seen) shown(seen_ctx, seen_data, seen_cycle);

  always @(visit_due) begin
    automatic int t = now_cycle();
    while (visits[PORT].size() > 0 && visits[PORT][0].sample <= t) begin
      automatic visit_t v = visits[PORT].pop_front();
      evaluate(v);
    end
  end

  // A reset is asserted between edges, so the word shown then is still
  // taken at the next edge, and from the edge after it valid must be 0. A
  // reset that holds from the start shows whatever the flops start with
  // until its first edge.
  bit running = 0;

  always @(posedge tx_clk) begin
    reset_edges = (tx_rst_n !== 1'b1) ? reset_edges + 1 : 0;
    if (reset_edges >= 2 || (reset_edges == 1 && !running)) begin
      if (reset_edges >= 2 && valid !== 1'b0) fail($sformatf("mapper %0d: valid not 0 during tx reset", PORT));
    end else if (valid === 1'b1) begin
      eg_taken[PORT]++;
      eg_taken_cycle[PORT] = now_cycle();
      if ($isunknown(ctx) || $isunknown(data)) begin
        fail($sformatf("mapper %0d: unknown bits in a valid word", PORT));
      end else begin
        seen_data  = data;
        seen_ctx   = int'(ctx);
        seen_cycle = now_cycle();
        -> word_seen;
      end
    end else if (valid !== 1'b0 && reset_edges == 0) begin
      fail($sformatf("mapper %0d: valid unknown", PORT));
    end
    running = tx_rst_n === 1'b1;
  end

  always @(posedge fab_clk)
    if (visits[PORT].size() > 0 && visits[PORT][0].sample <= now_cycle()) -> visit_due;

endmodule
