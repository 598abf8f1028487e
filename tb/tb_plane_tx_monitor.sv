`timescale 1ns/1ps
module tb_plane_tx_monitor (
  input logic         fab_clk,
  input logic         fab_rst_n,
  input logic [255:0] plane0_data,
  input logic         plane0_sop,
  input logic         plane0_mark,
  input logic         plane0_valid,
  input logic [255:0] plane1_data,
  input logic         plane1_sop,
  input logic         plane1_mark,
  input logic         plane1_valid
);
  import sar_tb_pkg::*;
  import sar_tb_env::*;

  // Cycles between the earliest moment a visit can read the ring and the
  // start of its cell on the plane, plus the demapper crossing. The fill
  // that a visit sees lies between the words sent by then and the words
  // sent by the cell's start.
  localparam int FILL_WINDOW  = 96;
  localparam int ENABLE_SETTLE = 32;

  bit         running;
  bit         synced;
  int         word;
  cell_bits_t pair_cells [2];
  logic [3:0] mark [2];
  int         sop_cycle;
  int         cell_slot;            // cell slots since the sprayer started
  bit         have_marker;
  bit         any_marker;           // since the sprayer's reset
  int         marker_slot;
  int         marker_frame;
  int         plane_parity [2];     // port 2q is on plane (slot + parity) mod 2, -1 unknown
  int         reset_cycles;
  int         round_page [NPORT];
  bit         round_unsure [NPORT];
  int         round_alternate [NPORT];
  bit         reported_valid_drop;

  function automatic void restart();
    running      = 0;
    synced       = 0;
    word         = 0;
    cell_slot    = 0;
    have_marker  = 0;
    any_marker   = 0;
    plane_parity = '{-1, -1};
  endfunction

  initial restart();

  // CALENDAR LOOKUP
  function automatic int slot_context(int port, int page, int slot);
    if (slot >= CAL_ENTRIES) return -1;
    return in_cal[port][page][slot];
  endfunction

  function automatic bit cell_fits(int port, int ctx, header_t h);
    if (ctx < 0) return 0;
    if (!in_ctx[port][ctx].en) return 0;
    return h.dport == in_ctx[port][ctx].dport && h.dctx == in_ctx[port][ctx].dctx;
  endfunction

  function automatic void start_round(int port, int cycle);
    round_unsure[port] = 0;
    if (in_switch[port].pending) begin
      if (cycle - 64 > in_switch[port].to) begin
        in_page[port] = in_switch[port].page;
        in_switch[port].pending = 0;
      end else if (cycle - 8 >= in_switch[port].from) begin
        round_unsure[port] = 1;
        round_alternate[port] = in_switch[port].page;
      end
    end
    round_page[port] = in_page[port];
  endfunction

  // PAYLOAD MATCHING
  // First stream word, after the one holding 'offset', from which the rest
  // of the payload (up to 16 bytes) continues; -1 if none.
  function automatic int find_resync(int port, int ctx, cell_bits_t c, int i, int offset, int count);
    int n = (count - i < 16) ? count - i : 16;
    int last = sent[port][ctx];
    if (last > offset / 16 + 4096) last = offset / 16 + 4096;
    for (int j = offset / 16 + 1; j < last; j++) begin
      logic [127:0] w = stream_word(port, ctx, j);
      bit same = 1;
      for (int m = 0; m < n && same; m++)
        if (cell_byte(c, 16 + i + m) != w[127 - 8 * m -: 8]) same = 0;
      if (same) return j;
    end
    return -1;
  endfunction

  function automatic bit bytes_match(int port, int ctx, cell_bits_t c, int i, int offset, int n);
    for (int m = 0; m < n; m++)
      if (cell_byte(c, 16 + i + m) != stream_byte(port, ctx, offset + m)) return 0;
    return 1;
  endfunction

  // Stream offset just after the cell's last 16 bytes, or -1
  function automatic int find_anywhere(int port, int ctx, cell_bits_t c, int count);
    int limit = 16 * sent[port][ctx];
    for (int o = 0; o + 16 <= limit; o++)
      if (bytes_match(port, ctx, c, count - 16, o, 16)) return o + 16;
    return -1;
  endfunction

  function automatic bit words_may_be_lost(int port, int ctx, int from, int to);
    for (int n = from; n < to; n++)
      if (!word_may_be_lost(port, ctx, n)) return 0;
    return 1;
  endfunction

  // DATA CELL AT A VISIT
  function automatic void data_cell(int port, int ctx, cell_bits_t c, header_t h, int t);
    int  k = (in_ctx[port][ctx].ts > 0) ? in_ctx[port][ctx].ts : 1;
    bit  waiting = ig_state[port][ctx] == IG_WAIT;
    int  offset = ig_offset[port][ctx];
    int  start = -1;
    bit  ok = 1;
    int  i = 0;
    string where = $sformatf("port %0d context %0d seq %0d", port, ctx, h.seq);

    if (h.seq != ig_seq[port][ctx])
      fail($sformatf("%s: sequence number, expected %0d", where, ig_seq[port][ctx]));

    // Where the cell starts: a waiting context may have discarded its oldest
    // words, and words sent around a reset may be lost
    if (!bytes_match(port, ctx, c, 0, offset, (h.count < 16) ? h.count : 16)) begin
      int j = find_resync(port, ctx, c, 0, offset, h.count);
      if (j < 0) begin
        fail($sformatf("%s: payload does not continue the stream at byte %0d or any later word", where, offset));
        ok = 0;
      end else begin
        bit lost = words_may_be_lost(port, ctx, offset / 16, j);
        if (waiting) begin
          if (ig_fresh[port][ctx] || lost) begin
            int sure = j - sent_by(port, ctx, ig_enable_cycle[port][ctx] + ENABLE_SETTLE);
            if (lost || !ig_fresh[port][ctx]) sure = 0;
            expect_port(port, C_IN_DISCARD_WAIT, (sure > 0) ? sure : 0, j - offset / 16);
          end else begin
            expect_port(port, C_IN_DISCARD_WAIT, j - offset / 16, j - offset / 16);
            if (streams_whole) fail($sformatf("%s: stream jumps from word %0d to word %0d at a restart", where, offset / 16, j));
          end
        end else if (lost) begin
          ig_loose[port][ctx] = 1;
        end else begin
          fail($sformatf("%s: payload skips stream bytes %0d to %0d", where, offset, 16 * j - 1));
          ok = 0;
        end
        offset = 16 * j;
      end
    end
    start = offset;

    // The rest, with gaps only where words may have been lost
    while (i < h.count && ok) begin
      if (cell_byte(c, 16 + i) == stream_byte(port, ctx, offset)) begin
        i++;
        offset++;
      end else begin
        int j = find_resync(port, ctx, c, i, offset, h.count);
        if (j >= 0 && words_may_be_lost(port, ctx, offset / 16, j)) begin
          ig_loose[port][ctx] = 1;
          offset = 16 * j;
        end else begin
          fail($sformatf("%s: payload byte %0d is %02h, expected stream byte %0d (%02h)", where, i,
                         cell_byte(c, 16 + i), offset, stream_byte(port, ctx, offset)));
          ok = 0;
        end
      end
    end

    if (!ok) begin
      // Pick the stream up again where this cell's last bytes lie
      int found = find_anywhere(port, ctx, c, h.count);
      ig_loose[port][ctx] = 1;
      ig_offset[port][ctx] = (found >= 0) ? found : ig_offset[port][ctx];
      ig_seq[port][ctx] = (h.seq + 1) % 65536;
      ig_state[port][ctx] = IG_RUN;
      ig_fresh[port][ctx] = 0;
      return;
    end

    if (!ig_loose[port][ctx]) begin
      int  sent_hi = sent_by(port, ctx, t);
      int  sent_lo = sent_by(port, ctx, t - FILL_WINDOW);
      int  fill_hi = 16 * sent_hi - start;
      int  fill_lo = 16 * sent_lo - start;
      int  count_lo;
      int  count_hi;
      bit  underrun;
      int  lossy;
      if (waiting) begin
        if (fill_hi > 128 * k) fill_hi = 128 * k;
        if (fill_lo > 128 * k) fill_lo = 128 * k;
        // words dropped in a reset flush never reach the ring
        lossy = 0;
        for (int n = start / 16; n < sent_lo; n++) begin
          if (word_may_be_lost(port, ctx, n)) lossy++;
        end
        if (start / 16 < sent_lo - 8 * k - lossy)
          fail($sformatf("%s: first cell starts at word %0d, but a waiting ring keeps only the newest %0d of %0d words (cell at %0d, word %0d sent at %0d, enabled by %0d)",
                         where, start / 16, 8 * k, sent_lo, t, sent_lo - 1, sent_cycle[port][ctx][sent_lo - 1], ig_enable_cycle[port][ctx]));
      end
      count_lo = visit_count(waiting, fill_lo, underrun);
      if (!waiting && underrun) count_lo = MIN_COUNT;
      count_hi = visit_count(waiting, fill_hi, underrun);
      if (count_hi == 0)
        fail($sformatf("%s: cell sent although the fill was at most %0d bytes (%s)", where, fill_hi,
                       waiting ? "waiting" : "running"));
      else if (h.count < count_lo || h.count > count_hi)
        fail($sformatf("%s: count %0d, the count rule gives %0d to %0d for a fill of %0d to %0d bytes (%s)",
                       where, h.count, count_lo, count_hi, fill_lo, fill_hi, waiting ? "waiting" : "running"));
      if (!waiting && fill_lo > 144 * k)
        fail($sformatf("%s: ring held at least %0d bytes, above 9 words per TS", where, fill_lo));
      if (fill_lo > ig_peak_fill[port][ctx]) ig_peak_fill[port][ctx] = fill_lo;
    end

    if (!ig_loose[port][ctx]) begin
      if (waiting) lookback_note(port, ctx, start, h.count + 16, (h.count < MAX_COUNT) ? h.count + 16 : 1 << 20, t);
      else lookback_note(port, ctx, start, (h.count == MIN_COUNT) ? MIN_COUNT : h.count + 16,
                         (h.count < MAX_COUNT) ? h.count + 16 : 1 << 20, t);
    end
    if (verbose) info($sformatf("%s: count %0d from stream byte %0d", where, h.count, start));

    ig_offset[port][ctx] = offset;
    ig_seq[port][ctx]    = (h.seq + 1) % 65536;
    if (waiting) ig_starts[port][ctx]++;
    ig_state[port][ctx]  = IG_RUN;
    ig_fresh[port][ctx]  = 0;
    ig_cells[port][ctx]++;
    ig_counts[port][ctx][h.count]++;
  endfunction

  // A visit saw a fill in [fill_lo, fill_hi] bytes from stream byte 'start':
  // the words it counted bound the lag between the demapper pins and the
  // visit, measured back from the cell's start on the plane.
  function automatic void lookback_note(int port, int ctx, int start, int fill_lo, int fill_hi, int t);
    int counted = (start + fill_lo + 15) / 16 - 1;
    int uncounted = (start + fill_hi) / 16;
    if (counted >= 0 && counted < sent[port][ctx])
      lookback_max = min_int(lookback_max, t - sent_cycle[port][ctx][counted]);
    if (uncounted < sent[port][ctx])
      lookback_min = max_int(lookback_min, t - sent_cycle[port][ctx][uncounted]);
  endfunction

  // Words from stream word 'from' on, sent by 'cycle', that a reset flush
  // may have dropped
  function automatic int lost_since(int port, int ctx, int from, int cycle);
    int lost = 0;
    for (int n = from; n < sent_by(port, ctx, cycle); n++)
      if (word_may_be_lost(port, ctx, n)) lost++;
    return lost;
  endfunction

  // VISIT WITHOUT A CELL
  function automatic void idle_visit(int port, int ctx, int t);
    int k = (in_ctx[port][ctx].ts > 0) ? in_ctx[port][ctx].ts : 1;
    int fill_lo;
    int lost;
    int late;
    string where = $sformatf("port %0d context %0d", port, ctx);
    // While the context's enable changes, the partition may already see the
    // new value at the visit, so a running context may underrun or be off
    if (ig_state[port][ctx] == IG_RUN && in_ctx_transition(port, ctx, t)) begin
      expect_port(port, C_IN_UNDERRUN, 0, 1);
      ig_state[port][ctx] = IG_WAIT;
      ig_loose[port][ctx] = 1;
    end else if (ig_state[port][ctx] == IG_RUN) begin
      ig_state[port][ctx] = IG_WAIT;
      ig_underruns[port][ctx]++;
      expect_port(port, C_IN_UNDERRUN, 1, 1);
      if (!ig_loose[port][ctx]) begin
        lost = lost_since(port, ctx, ig_offset[port][ctx] / 16, t - FILL_WINDOW);
        if (lost == 0) lookback_note(port, ctx, ig_offset[port][ctx], 0, MIN_COUNT - 1, t);
        fill_lo = 16 * (sent_by(port, ctx, t - FILL_WINDOW) - lost) - ig_offset[port][ctx];
        if (fill_lo >= MIN_COUNT)
          fail($sformatf("%s: no cell from a running context that held at least %0d bytes", where, fill_lo));
      end
    end else if (ig_state[port][ctx] == IG_WAIT) begin
      if (ig_fresh[port][ctx]) first_visit_idle[port][ctx]++;
      if (ig_loose[port][ctx] || in_ctx_transition(port, ctx, t)) return;
      lost = lost_since(port, ctx, ig_offset[port][ctx] / 16, t - FILL_WINDOW);
      if (!ig_fresh[port][ctx] && lost == 0) lookback_note(port, ctx, ig_offset[port][ctx], 0, START_FILL - 1, t);
      if (ig_fresh[port][ctx])
        fill_lo = 16 * (sent_by(port, ctx, t - FILL_WINDOW) -
                        sent_by(port, ctx, ig_enable_cycle[port][ctx] + ENABLE_SETTLE) - lost);
      else
        fill_lo = 16 * (sent_by(port, ctx, t - FILL_WINDOW) - lost) - ig_offset[port][ctx];
      // A full waiting ring keeps 8k words. Each later word may have
      // discarded the oldest before it was written, and one of them counts.
      late = sent_by(port, ctx, t) - sent_by(port, ctx, t - FILL_WINDOW);
      if (fill_lo > 128 * k - 16 * max_int(late - 1, 0)) fill_lo = 128 * k - 16 * max_int(late - 1, 0);
      if (fill_lo >= START_FILL)
        fail($sformatf("%s: no start at the visit of the cell slot of cycle %0d, although at least %0d bytes had been sent %0d cycles before (enabled by %0d, %0d words sent by then, %0d by the visit, last at %0d)",
                       where, t, fill_lo, FILL_WINDOW, ig_enable_cycle[port][ctx], sent_by(port, ctx, ig_enable_cycle[port][ctx] + ENABLE_SETTLE),
                       sent_by(port, ctx, t), (sent[port][ctx] > 0) ? sent_cycle[port][ctx][sent[port][ctx] - 1] : -1));
    end
  endfunction

  // ONE CELL SLOT OF ONE PORT
  function automatic void port_slot(int port, int slot, cell_bits_t c, header_t h, int t);
    int ctx;
    bit data = h.kind == TYPE_DATA;

    if (data) expect_port(port, C_CELLS_SENT, (t >= port_check_from[port]) ? 1 : 0, 1);
    if (t < port_check_from[port]) return;
    if (slot == MARKER_SLOT) begin
      if (data) fail($sformatf("port %0d: data cell in slot 89", port));
      return;
    end

    ctx = slot_context(port, round_page[port], slot);
    if (round_unsure[port]) begin
      int other = slot_context(port, round_alternate[port], slot);
      if (data) begin
        bit old_fits = cell_fits(port, ctx, h);
        bit new_fits = cell_fits(port, other, h);
        if (new_fits && !old_fits) begin
          in_page[port] = round_alternate[port];
          round_page[port] = in_page[port];
          in_switch[port].pending = 0;
          round_unsure[port] = 0;
          ctx = other;
        end else if (old_fits && !new_fits) begin
          round_unsure[port] = 0;
        end
      end else if (ctx != other) begin
        if ((ctx >= 0 && ig_state[port][ctx] == IG_RUN) || (other >= 0 && ig_state[port][other] == IG_RUN)) begin
          expect_port(port, C_IN_UNDERRUN, 0, 1);
          if (ctx >= 0) ig_loose[port][ctx] = 1;
          if (other >= 0) ig_loose[port][other] = 1;
        end
        return;
      end
    end

    if (ctx < 0 || !in_ctx[port][ctx].en || ig_state[port][ctx] == IG_OFF) begin
      if (data && !(ctx >= 0 && in_ctx_transition(port, ctx, t)))
        fail($sformatf("port %0d slot %0d: data cell (dest %0d/%0d seq %0d) where no context is enabled",
                       port, slot, h.dport, h.dctx, h.seq));
      return;
    end
    if (data) begin
      if (!cell_fits(port, ctx, h))
        fail($sformatf("port %0d slot %0d context %0d: destination %0d/%0d, expected %0d/%0d", port, slot, ctx,
                       h.dport, h.dctx, in_ctx[port][ctx].dport, in_ctx[port][ctx].dctx));
      data_cell(port, ctx, c, h, t);
    end else begin
      idle_visit(port, ctx, t);
    end
  endfunction

  // A PAIR OF CELLS, ONE PER PLANE
  function automatic void cell_pair(int t);
    header_t h [2];
    bit      is_marker [2];
    int      r;
    int      slot;
    int      group;

    for (int p = 0; p < 2; p++) begin
      string fault = header_fault(pair_cells[p]);
      h[p] = decode_header(pair_cells[p]);
      is_marker[p] = h[p].kind == TYPE_MARKER;
      if (fault != "") fail($sformatf("plane %0d transmit cell: %s", p, fault));
      if (mark[p] != {4{is_marker[p]}})
        fail($sformatf("plane %0d transmit: mark %b on a cell of type %0d", p, mark[p], h[p].kind));
      if (h[p].kind == TYPE_DATA) expect_top(T_CELLS_TX, 1, 1);
    end

    if (is_marker[0] || is_marker[1]) begin
      if (!(is_marker[0] && is_marker[1]))
        fail("transmit marker on one plane only");
      else if (h[0].frame != h[1].frame)
        fail($sformatf("transmit marker frame numbers differ: %0d and %0d", h[0].frame, h[1].frame));
      if (have_marker) begin
        if (cell_slot - marker_slot != 2 * ROUND_SLOTS)
          fail($sformatf("transmit marker %0d cell slots after the last, expected 180", cell_slot - marker_slot));
        if (h[0].frame != (marker_frame + 1) % 256)
          fail($sformatf("transmit frame number %0d after %0d", h[0].frame, marker_frame));
      end
      if (!any_marker) begin
        info($sformatf("first transmit marker, frame %0d", h[0].frame));
        if (cell_slot > 1 || h[0].frame != 0)
          fail($sformatf("first transmit marker after the sprayer's reset in cell slot %0d with frame %0d, expected one of the first two with frame 0",
                         cell_slot, h[0].frame));
      end
      have_marker   = 1;
      any_marker    = 1;
      marker_slot   = cell_slot;
      marker_frame  = h[0].frame;
      return;
    end

    if (!have_marker) begin
      if (h[0].kind == TYPE_DATA || h[1].kind == TYPE_DATA) fail("transmit data cell before the first marker");
      return;
    end

    r = cell_slot - marker_slot;
    if (r >= 2 * ROUND_SLOTS) begin
      fail("transmit marker missing");
      have_marker = 0;
      return;
    end
    group = r % 2;
    slot  = (MARKER_SLOT + r / 2) % ROUND_SLOTS;

    if (slot == 0) begin
      start_round(2 * group, t);
      start_round(2 * group + 1, t);
      if (group == 0) round_start_cycle = t;
    end

    // Which plane carries the group's even port
    if (plane_parity[group] < 0) begin
      for (int p = 0; p < 2 && plane_parity[group] < 0; p++) begin
        if (h[p].kind == TYPE_DATA) begin
          int even = 2 * group;
          bit fits_even = cell_fits(even, slot_context(even, round_page[even], slot), h[p]) ||
                          (round_unsure[even] && cell_fits(even, slot_context(even, round_alternate[even], slot), h[p]));
          bit fits_odd  = cell_fits(even + 1, slot_context(even + 1, round_page[even + 1], slot), h[p]) ||
                          (round_unsure[even + 1] && cell_fits(even + 1, slot_context(even + 1, round_alternate[even + 1], slot), h[p]));
          if (fits_even && !fits_odd)      plane_parity[group] = (p + slot) % 2;
          else if (fits_odd && !fits_even) plane_parity[group] = (1 - p + slot) % 2;
          else fail($sformatf("transmit data cell (dest %0d/%0d) fits no calendar entry of ports %0d and %0d in slot %0d",
                              h[p].dport, h[p].dctx, even, even + 1, slot));
        end
      end
      if (plane_parity[group] < 0) return;
    end

    for (int p = 0; p < 2; p++) begin
      int port = 2 * group + (((slot + plane_parity[group]) % 2 == p) ? 0 : 1);
      port_slot(port, slot, pair_cells[p], h[p], t);
    end
  endfunction

  // Cells are checked in a process of their own, so that the capture that
  // runs every cycle stays small.
  event pair_done;
  int   pair_cycle;

  always @(pair_done) begin
    cell_pair(pair_cycle);
    cell_slot++;
  end

  // WORD CAPTURE
  always @(posedge fab_clk) begin
    automatic int t = now_cycle();
    if (fab_rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 4 && (plane0_valid !== 1'b0 || plane1_valid !== 1'b0))
        fail("plane transmit valid not 0 during fab reset");
      restart();
    end else begin
      reset_cycles = 0;
      if (!running) begin
        if (plane0_valid === 1'b1 || plane1_valid === 1'b1) begin
          info("planes transmit");
          running = 1;
          reported_valid_drop = 0;
        end else if (plane0_valid !== 1'b0 || plane1_valid !== 1'b0) begin
          fail("plane transmit valid unknown");
        end
      end
      if (running) begin
        if (plane0_valid !== 1'b1 || plane1_valid !== 1'b1) begin
          if (!reported_valid_drop) fail("plane transmit valid dropped after the sprayer started");
          reported_valid_drop = 1;
          word = 0;
        end else begin
          if (word == 0) begin
            if (plane0_sop !== 1'b1 || plane1_sop !== 1'b1) begin
              if (synced) fail($sformatf("plane transmit sop %b%b missing at a cell start", plane1_sop, plane0_sop));
            end else begin
              synced = 1;
            end
            sop_cycle = t;
          end else if (plane0_sop !== 1'b0 || plane1_sop !== 1'b0) begin
            fail("plane transmit sop inside a cell");
          end
          if (synced) begin
            pair_cells[0][1023 - 256 * word -: 256] = plane0_data;
            pair_cells[1][1023 - 256 * word -: 256] = plane1_data;
            mark[0][word] = plane0_mark;
            mark[1][word] = plane1_mark;
            word++;
            if (word == 4) begin
              word = 0;
              pair_cycle = sop_cycle;
              -> pair_done;
            end
          end
        end
      end
    end
  end

endmodule
