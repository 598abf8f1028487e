`timescale 1ns/1ps
module tb_plane_rx_monitor (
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

  localparam int PAIRS_PER_ROUND = 2 * ROUND_SLOTS;
  localparam int RING_INFLIGHT   = 256;   // bytes released but not yet shown at the mapper
  localparam int DESKEW_CELLS    = 4;     // 16 words

  typedef struct {
    cell_bits_t bits;
    int         t;
  } rx_cell_t;

  rx_cell_t   fifo [2][$];
  cell_bits_t capture [2];
  int         capture_word [2] = '{4, 4};
  int         capture_cycle [2];
  int         pairs;          // pairs released since the last marker position
  int         misses;
  int         eg_next_round = -1;  // start of the next egress round, -1 before the first lock

  function automatic void restart();
    fifo[0].delete();
    fifo[1].delete();
    capture_word   = '{4, 4};
    aligner_locked = 0;
    misses         = 0;
    eg_next_round  = -1;
  endfunction

  // EGRESS ROUND
  // egress_sync comes EGRESS_OFFSET cycles after the locking marker pair and
  // at the start of every later round. A partition that is out of reset at
  // a round start takes the lock's phase there. A page switch
  // holds for rounds that start clearly after its write. In a round near
  // the write, a slot whose entry differs between the pages may be visited
  // for either context.

  function automatic void egress_round(int start);
    if (verbose) info($sformatf("egress round starts at %0d", start));
    for (int p = 0; p < NPORT; p++) begin
      int page;
      int other = -1;
      if (!port_ready[p] || start < port_check_from[p]) continue;
      if (eg_switch[p].pending) begin
        if (start - 64 > eg_switch[p].to) begin
          eg_page[p] = eg_switch[p].page;
          eg_switch[p].pending = 0;
        end else if (start >= eg_switch[p].from - 64) begin
          other = eg_switch[p].page;
        end
      end
      page = eg_page[p];
      for (int e = 0; e < CAL_ENTRIES; e++) begin
        int ctx = eg_cal[p][page][e];
        bit differs = other >= 0 && eg_cal[p][other][e] != ctx;
        if (ctx >= 0 && eg_ctx[p][ctx].en) add_visit(p, ctx, start + 8 + 8 * e, differs);
        if (differs) begin
          ctx = eg_cal[p][other][e];
          if (ctx >= 0 && eg_ctx[p][ctx].en) add_visit(p, ctx, start + 8 + 8 * e, 1);
        end
      end
    end
  endfunction

  // A new egress_sync cuts the running round short. Visits of the old
  // phase near the new start may or may not happen.
  function automatic void egress_sync_at(int start);
    for (int p = 0; p < NPORT; p++) begin
      eg_phase_known[p]  = port_up_at[p] >= 0 && port_up_at[p] <= start;
      eg_phase_joined[p] = 0;
    end
    for (int p = 0; p < NPORT; p++)
      for (int i = visits[p].size() - 1; i >= 0; i--)
        if (visits[p][i].t >= start + 16) visits[p].delete(i);
        else if (visits[p][i].t >= start - 16) visits[p][i].unsure = 1;
    eg_next_round = start;
  endfunction

  function automatic void join_round(int start);
    for (int p = 0; p < NPORT; p++)
      if (!eg_phase_known[p] && port_up_at[p] >= 0 && port_up_at[p] <= start) begin
        eg_phase_known[p]  = 1;
        eg_phase_joined[p] = 1;
        info($sformatf("port %0d joins the egress round of cycle %0d", p, start));
      end
  endfunction

  always @(posedge fab_clk)
    if (eg_next_round >= 0 && now_cycle() >= eg_next_round) begin
      join_round(eg_next_round);
      egress_round(eg_next_round);
      eg_next_round += ROUND_CYCLES;
    end

  // EGRESS DISPATCH
  function automatic void dispatch(cell_bits_t c, int t);
    header_t  h = decode_header(c);
    int       optional = in_rx_drop(t) ? OPT_FLUSH : 0;
    int       port;
    int       ctx;
    int       ring;
    int       held_hi;
    int       held_lo;
    eg_cell_t ec;

    if (!header_accepted(c)) begin
      expect_top(T_HEADER_ERR, (optional != 0) ? 0 : 1, 1);
      expect_top(T_CELLS_RX, 0, 1);
      return;
    end
    if (h.kind != TYPE_DATA) return;
    expect_top(T_CELLS_RX, (optional != 0) ? 0 : 1, 1);

    port = h.dport & 3;
    ctx  = h.dctx;
    if ((h.dport >> 2) != instance_id || !rx_filter[port] || !port_ready[port] ||
        in_port_transition(port, t) || t < port_check_from[port]) begin
      bit unsure = optional != 0 || in_port_transition(port, t) ||
                   (port_ready[port] && t < port_check_from[port]);
      expect_top(T_CELL_FILTERED, unsure ? 0 : 1, 1);
      return;
    end

    if (eg_congestion_window && eg_congestion_ports[port]) optional |= OPT_CONGESTION;
    if (in_eg_transition(port, ctx, t)) optional |= OPT_DISABLED;
    if (port == admission_port) admit_cell(t, optional == OPT_CONGESTION && !eg_ctx[port][ctx].en);

    if (!eg_ctx[port][ctx].en) begin
      if ((optional & OPT_DISABLED) == 0) begin
        expect_port(port, C_EG_DROP_DISABLED, (optional != 0) ? 0 : 1, 1);
        if (optional & OPT_CONGESTION) expect_top(T_CONGESTION_DROP, 0, 1);
        return;
      end
    end

    ec.payload    = cell_payload(c);
    ec.count      = h.count;
    ec.seq        = h.seq;
    ec.t_rx       = t;
    ec.state      = CELL_PENDING;
    ec.space_drop = 0;

    // Ring space: a cell is refused when occupancy plus count passes the
    // ring less 32 bytes
    ring    = 32 * eg_ctx[port][ctx].size - 32;
    held_hi = eg_alloc[port][ctx] + eg_alloc_opt[port][ctx] - eg_released[port][ctx];
    held_lo = eg_alloc[port][ctx] - eg_released[port][ctx] - RING_INFLIGHT;
    if (held_hi + h.count > ring) begin
      if (held_lo + h.count > ring) begin
        ec.space_drop = 1;
        ec.state = CELL_DROPPED;
      end else begin
        optional |= OPT_SPACE;
      end
    end
    ec.room     = ring - held_hi - h.count;
    ec.optional = optional;
    if (ec.state != CELL_DROPPED) begin
      if (optional != 0) eg_alloc_opt[port][ctx] += h.count;
      else               eg_alloc[port][ctx] += h.count;
    end
    eg_cells[port][ctx].push_back(ec);
    if (verbose) info($sformatf("egress %0d context %0d: cell seq %0d count %0d arrives", port, ctx, h.seq, h.count));
  endfunction

  // ALIGNER MODEL
  function automatic bit is_marker(cell_bits_t c);
    return decode_header(c).kind == TYPE_MARKER;
  endfunction

  // Data cells and type 3 cells leave the aligner; the header check follows
  function automatic bit carries_data(cell_bits_t c);
    int kind = decode_header(c).kind;
    return kind != TYPE_IDLE && kind != TYPE_MARKER;
  endfunction

  function automatic int frame_of(cell_bits_t c);
    return decode_header(c).frame;
  endfunction

  function automatic void release_pairs();
    forever begin
      if (!aligner_locked) begin
        // While unlocked a FIFO takes a cell only behind a marker, and one
        // that fills while holding a marker is flushed whole. Inside a
        // window of doubt the design may still be locked and release the
        // cell.
        for (int p = 0; p < 2; p++) begin
          while (fifo[p].size() > 0 && !is_marker(fifo[p][0].bits)) begin
            if (decode_header(fifo[p][0].bits).kind == TYPE_DATA && in_rx_drop(fifo[p][0].t))
              pair_data(fifo[p][0].bits, fifo[p][0].t, 1);
            void'(fifo[p].pop_front());
          end
          if (fifo[p].size() > DESKEW_CELLS) fifo[p].delete();
        end
        if (fifo[0].size() == 0 || fifo[1].size() == 0) return;
        if (frame_of(fifo[0][0].bits) == frame_of(fifo[1][0].bits)) begin
          int t = (fifo[0][0].t > fifo[1][0].t) ? fifo[0][0].t : fifo[1][0].t;
          aligner_locked = 1;
          aligner_lock_count++;
          aligner_frame = frame_of(fifo[0][0].bits);
          pairs  = 0;
          misses = 0;
          void'(fifo[0].pop_front());
          void'(fifo[1].pop_front());
          info($sformatf("aligner model locked on frame %0d", aligner_frame));
          egress_sync_at(t + egress_offset);
        end else begin
          fifo[0].delete();
          fifo[1].delete();
        end
      end else begin
        rx_cell_t c0;
        rx_cell_t c1;
        int t;
        if (fifo[0].size() == 0 || fifo[1].size() == 0) return;
        c0 = fifo[0][0];
        c1 = fifo[1][0];
        t = (c0.t > c1.t) ? c0.t : c1.t;
        pairs++;
        if (pairs < PAIRS_PER_ROUND) begin
          void'(fifo[0].pop_front());
          void'(fifo[1].pop_front());
          if (carries_data(c0.bits)) pair_data(c0.bits, t, 0);
          if (carries_data(c1.bits)) pair_data(c1.bits, t, 0);
        end else begin
          // Expected marker position
          bit m0 = is_marker(c0.bits);
          bit m1 = is_marker(c1.bits);
          bit good = m0 && m1 && frame_of(c0.bits) == frame_of(c1.bits) &&
                     frame_of(c0.bits) == (aligner_frame + 1) % 256;
          bit cells_out = !m0 && !m1;
          pairs = 0;
          aligner_frame = (aligner_frame + 1) % 256;
          // A marker on one plane alone is removed by itself, so that the
          // planes stay paired
          if (m0 || !m1) void'(fifo[0].pop_front());
          if (m1 || !m0) void'(fifo[1].pop_front());
          if (good) begin
            misses = 0;
          end else begin
            misses++;
            expect_top(T_MARKER_MISS, 1, 1);
            info($sformatf("aligner model: marker miss %0d (markers %0d%0d)", misses, m1, m0));
            if (misses == 3) begin
              expect_top(T_ALIGN_LOSS, 1, 1);
              info("aligner model: loss of alignment, both deskew FIFOs flushed");
              aligner_locked = 0;
              misses = 0;
              // The design's deskew FIFOs may hold a cell more or less than the
              // model's at the flush, so cells on either side of it are optional.
              mark_optional_since(t - 24, OPT_FLUSH);
              expect_top(T_CELLS_RX, -8, 0);
              expect_top(T_CELL_FILTERED, -8, 0);
              if (cells_out) begin
                if (carries_data(c0.bits)) pair_data(c0.bits, t, 1);
                if (carries_data(c1.bits)) pair_data(c1.bits, t, 1);
              end
              for (int p = 0; p < 2; p++)
                for (int i = 0; i < fifo[p].size(); i++)
                  if (decode_header(fifo[p][i].bits).kind == TYPE_DATA) pair_data(fifo[p][i].bits, t, 1);
              fifo[0].delete();
              fifo[1].delete();
              continue;
            end
          end
          if (cells_out) begin
            if (carries_data(c0.bits)) pair_data(c0.bits, t, 0);
            if (carries_data(c1.bits)) pair_data(c1.bits, t, 0);
          end
        end
      end
    end
  endfunction

  function automatic void pair_data(cell_bits_t c, int t, bit unsure);
    if (unsure) rx_drop_window.push_back('{from: t, to: t});
    dispatch(c, t);
  endfunction

  // WORD CAPTURE
  event arrived;
  bit   complete [2];

  function automatic void take(int plane, logic [255:0] data, logic sop, logic valid, int t);
    if (valid !== 1'b1) return;
    if (sop === 1'b1) begin
      capture_word[plane]  = 0;
      capture_cycle[plane] = t;
    end
    if (capture_word[plane] >= 4) return;
    capture[plane][1023 - 256 * capture_word[plane] -: 256] = data;
    capture_word[plane]++;
    if (capture_word[plane] == 4) complete[plane] = 1;
  endfunction

  always @(arrived) begin
    for (int p = 0; p < 2; p++)
      if (complete[p]) begin
        automatic rx_cell_t rc = '{bits: capture[p], t: capture_cycle[p]};
        fifo[p].push_back(rc);
        complete[p] = 0;
      end
    release_pairs();
  end

  always @(posedge fab_clk) begin
    automatic int t = now_cycle();
    if (fab_rst_n !== 1'b1) begin
      restart();
    end else begin
      take(0, plane0_data, plane0_sop, plane0_valid, t);
      take(1, plane1_data, plane1_sop, plane1_valid, t);
      if (complete[0] || complete[1]) -> arrived;
    end
  end

endmodule
