  // RUN LENGTH
  int watchdog_us = 200;
  int port_enable_mask;

  // PROVISIONING PLAN
  // Contexts are planned first, then written: egress side, ingress
  // calendar, and the ingress enable last.
  int  plan_ts     [NPORT][NCTX];
  int  plan_slot   [NPORT][NCTX][8];
  real plan_gbps   [NPORT][NCTX];
  real plan_ppm    [NPORT][NCTX];
  int  plan_dport  [NPORT][NCTX];      // switch-wide
  int  plan_dctx   [NPORT][NCTX];
  int  plan_lead   [NPORT][NCTX];
  bit  plan_strict [NPORT][NCTX];
  bit  plan_done   [NPORT][NCTX];
  int  plan_eg_first [NPORT][NCTX];    // explicit egress slots, or -1
  int  plan_eg_step  [NPORT][NCTX];
  int  next_block  [NPORT];
  int  next_word   [NPORT];

  // RESETS
  // Every reset is held for 20 pclk cycles, far over 4 cycles of each clock.
  // With pclk_after_lock, prst_n stays low until the aligner has locked and
  // the egress round has started, all on the reset values of the pclk
  // registers.
  task automatic reset_all(bit pclk_after_lock = 0);
    fab_rst_n = 0;
    {rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n} = '0;
    {tx_rst0_n, tx_rst1_n, tx_rst2_n, tx_rst3_n} = '0;
    prst_n = 0;
    repeat (20) @(posedge pclk);
    @(negedge fab_clk);
    fab_rst_n = 1;
    {rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n} = '1;
    {tx_rst0_n, tx_rst1_n, tx_rst2_n, tx_rst3_n} = '1;
    if (pclk_after_lock) begin
      int locked_at;
      for (int i = 0; i < 400 && !aligner_locked; i++) @(posedge fab_clk);
      if (!aligner_locked) fail("bench: no aligner lock with prst_n held");
      locked_at = now_cycle();
      wait_cycles(egress_offset + 32);
      info($sformatf("prst_n released %0d cycles after the lock", now_cycle() - locked_at));
    end
    @(negedge pclk);
    prst_n = 1;
    // The first access may start once prst_n has been high for 3 pclk cycles
    repeat (3) @(posedge pclk);
  endtask

  // APB ACCESS
  // expect_err 2 takes either answer
  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input int expect_err = 0);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    u_apb.access(1, addr, data, rdata, err, aborted);
    if (aborted) fail($sformatf("APB write of %04h did not complete", addr));
    else if (expect_err < 2 && err != expect_err) fail($sformatf("APB write of %04h: pslverr %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, input int expect_err = 0);
    bit err;
    bit aborted;
    u_apb.access(0, addr, 32'h0, data, err, aborted);
    if (aborted) fail($sformatf("APB read of %04h did not complete", addr));
    else if (expect_err < 2 && err != expect_err) fail($sformatf("APB read of %04h: pslverr %0d, expected %0d", addr, err, expect_err));
  endtask

  // A write on the shared bus to another slave, with apb_psel low
  task automatic apb_write_other(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    u_apb.access(1, addr, data, rdata, err, aborted, 1);
  endtask

  task automatic apb_expect(input logic [15:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) fail($sformatf("%s (%04h) reads %08h, expected %08h", name, addr, data, value));
  endtask

  // TOP CONFIGURATION
  task automatic write_instance(int value);
    apb_write(REG_INSTANCE, value);
    instance_id = value;
  endtask

  task automatic write_egress_offset(int value);
    apb_write(REG_EGRESS_OFFSET, value);
    egress_offset = value;
  endtask

  // Ports come up with empty tables and cleared counters. Until PORT_READY
  // shows them up, the partition may or may not count what it sees.
  task automatic enable_ports(int mask);
    int from = now_cycle();
    for (int p = 0; p < NPORT; p++) begin
      if (!mask[p]) continue;
      partition_reset(p);
      port_transition[p].push_back('{from: from, to: 32'h7FFF_FFFF});
    end
    apb_write(REG_PORT_ENABLE, port_enable_mask | mask);
    port_enable_mask |= mask;
    for (int p = 0; p < NPORT; p++) if (mask[p]) port_up_at[p] = now_cycle() + 24;
    ports_back(mask);
  endtask

  task automatic disable_ports(int mask);
    int from = now_cycle();
    for (int p = 0; p < NPORT; p++)
      if (mask[p]) port_transition[p].push_back('{from: from, to: 32'h7FFF_FFFF});
    apb_write(REG_PORT_ENABLE, port_enable_mask & ~mask);
    port_enable_mask &= ~mask;
    for (int p = 0; p < NPORT; p++) begin
      if (!mask[p]) continue;
      port_ready[p] = 0;
      port_up_at[p] = -1;
      eg_phase_known[p] = 0;
      // From here on the port's slots must carry idle cells
      port_check_from[p] = now_cycle() + 200;
      for (int i = 0; i < port_transition[p].size(); i++) if (port_transition[p][i].to == 32'h7FFF_FFFF) port_transition[p][i].to = now_cycle() + 200;
      partition_reset(p);
      for (int c = 0; c < NCTX; c++) plan_done[p][c] = 0;
    end
  endtask

  task automatic bring_up(int mask, int instance_value = 2);
    write_instance(instance_value);
    enable_ports(mask);
  endtask

  // RESETS OF ONE DOMAIN
  // A domain's reset is asserted 200 to 400 ps after a rising edge of
  // fab_clk, which is where logic that it does not reset would see it
  // mid-cycle. A tx reset also follows an edge at which the mapper takes a
  // word by 200 to 400 ps, so that the word's read pointer is still
  // crossing into fab_clk.
  function automatic bit map_valid(int p);
    case (p)
      0: return map0_valid === 1'b1;
      1: return map1_valid === 1'b1;
      2: return map2_valid === 1'b1;
      default: return map3_valid === 1'b1;
    endcase
  endfunction

  // A delay of 'least' to 0.4 ns that ends 200 to 400 ps after a rising
  // edge of fab_clk, or -1 where there is none
  function automatic real after_fab_rise(real least);
    real since = $realtime - fab_rise_ns;
    for (int k = 0; k < 2; k++) begin
      real lo = 0.2 + k * fab_period_ns - since;
      real hi = 0.4 + k * fab_period_ns - since;
      if (lo < least) lo = least;
      if (hi > 0.4) hi = 0.4;
      if (lo <= hi) return $floor((lo + hi) * 500.0 + 0.5) / 1000.0;
    end
    return -1.0;
  endfunction

  task automatic pulse_rx_reset(int p, int cycles);
    int from;
    @(posedge fab_clk);
    #0.3;
    from = now_cycle();
    rx_loss[p].push_back('{from: from - 64, to: 32'h7FFF_FFFF});
    case (p)
      0: rx_rst0_n = 0;
      1: rx_rst1_n = 0;
      2: rx_rst2_n = 0;
      default: rx_rst3_n = 0;
    endcase
    repeat (cycles) @(negedge line_clk);
    {rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n} = '1;
    send_now[p] = 1;
    for (int i = 0; i < rx_loss[p].size(); i++) if (rx_loss[p][i].to == 32'h7FFF_FFFF) rx_loss[p][i].to = now_cycle() + 64;
    expect_port(p, C_IN_DROP_RX, 0, 64);
    info($sformatf("rx reset of port %0d", p));
  endtask

  task automatic pulse_tx_reset(int p, int cycles);
    int from;
    real delay = -1.0;
    while (delay < 0.0) begin
      @(posedge line_clk);
      if (map_valid(p)) delay = after_fab_rise(0.2);
    end
    #(delay);
    from = now_cycle();
    tx_loss[p].push_back('{from: from, to: 32'h7FFF_FFFF});
    case (p)
      0: tx_rst0_n = 0;
      1: tx_rst1_n = 0;
      2: tx_rst2_n = 0;
      default: tx_rst3_n = 0;
    endcase
    // Words lost in the egress FIFO are unseen by the pacer check
    for (int c = 0; c < NCTX; c++) pac_exact[p][c] = 0;
    repeat (cycles) @(negedge line_clk);
    {tx_rst0_n, tx_rst1_n, tx_rst2_n, tx_rst3_n} = '1;
    for (int i = 0; i < tx_loss[p].size(); i++) if (tx_loss[p][i].to == 32'h7FFF_FFFF) tx_loss[p][i].to = now_cycle() + ROUND_CYCLES;
    info($sformatf("tx reset of port %0d, %0.3f ns after a word was taken", p, delay));
  endtask

  // Words taken at a mapper port and EG_WORDS_OUT, compared once the port
  // has shown nothing for 40 cycles, which covers the counter's crossing,
  // and shows nothing during the read
  task automatic check_words_out(int p, string when);
    logic [31:0] value;
    for (int tries = 0; tries < 20; tries++) begin
      int taken;
      while (now_cycle() - eg_taken_cycle[p] < 40) wait_cycles(8);
      taken = eg_taken[p];
      apb_read(port_addr(p, W_COUNTERS + C_EG_WORDS_OUT), value);
      if (eg_taken[p] != taken) continue;
      if (int'(value) != taken) fail($sformatf("port %0d EG_WORDS_OUT = %0d %s, %0d words taken at the mapper", p, value, when, taken));
      return;
    end
    fail($sformatf("bench: mapper %0d never idle for a read of EG_WORDS_OUT", p));
  endtask

  // Everything in fab_clk restarts: tables, counters and the aligner
  task automatic assert_fab_reset(bit at_once = 0);
    int from;
    if (!at_once) @(negedge fab_clk);
    fab_rst_n = 0;
    from = now_cycle();
    fab_reset_cycle = from;
    // The fabric loses what it carries, so no cell from before the reset
    // reaches the aligner after it
    loop_connected = 0;
    for (int p = 0; p < NPORT; p++) begin
      port_ready[p] = 0;
      eg_phase_known[p] = 0;
      port_check_from[p] = 32'h7FFF_FFFF;
      rx_loss[p].push_back('{from: from - 64, to: 32'h7FFF_FFFF});
      partition_reset(p);
      port_transition[p].push_back('{from: from, to: 32'h7FFF_FFFF});
      for (int c = 0; c < NCTX; c++) plan_done[p][c] = 0;
    end
    info("fab reset asserted");
  endtask

  task automatic release_fab_reset();
    @(negedge fab_clk);
    fab_rst_n = 1;
    loop_connected = 1;
    for (int p = 0; p < NPORT; p++) if (port_enable_mask[p]) port_up_at[p] = now_cycle() + 24;
    for (int i = 0; i < T_NUM; i++) begin
      xt_lo[i] = 0;
      xt_hi[i] = 0;
    end
    info("fab reset released");
  endtask

  // After an enable or a reset of the ports: wait for PORT_READY
  task automatic ports_back(int mask);
    logic [31:0] ready;
    int polls = 0;
    do begin
      apb_read(REG_PORT_READY, ready);
      polls++;
    end while ((ready & mask) != mask && polls < 100);
    if ((ready & mask) != mask) fail($sformatf("PORT_READY %0h, expected %0h", ready, mask));
    for (int p = 0; p < NPORT; p++) begin
      if (!mask[p]) continue;
      port_ready[p] = 1;
      port_check_from[p] = now_cycle() + 16;
      for (int i = 0; i < port_transition[p].size(); i++) if (port_transition[p][i].to == 32'h7FFF_FFFF) port_transition[p][i].to = now_cycle() + 64;
      for (int i = 0; i < rx_loss[p].size(); i++) if (rx_loss[p][i].to == 32'h7FFF_FFFF) rx_loss[p][i].to = now_cycle() + 64;
      expect_port(p, C_IN_DROP_RX, 0, 64);
    end
  endtask

  // PARTITION TABLES
  // A window of doubt opens as a write starts, since the driver classes
  // each word as it sends it, and closes a little after the write ends.
  task automatic write_in_ctx(int p, int c, bit en, int dport, int dctx, int base, int ts);
    int from = now_cycle();
    bit was = in_ctx[p][c].en;
    int w = ctx_transition[p][c].size();
    logic [31:0] value = {en, 3'b000, 4'(dport), 1'b0, 7'(dctx), 1'b0, 7'(base), 1'b0, 7'(ts)};
    if (en != was) ctx_transition[p][c].push_back('{from: from, to: 32'h7FFF_FFFF});
    apb_write(port_addr(p, W_IN_CTX + c), value);
    in_ctx[p][c] = '{en: en, dport: dport, dctx: dctx, base: base, ts: ts};
    if (en && !was) ingress_enabled(p, c, from, now_cycle());
    if (!en && was) ingress_disabled(p, c);
    if (en != was) ctx_transition[p][c][w].to = now_cycle() + 64;
  endtask

  task automatic write_in_cal(int p, int page, int e, int ctx);
    apb_write(port_addr(p, (page ? W_IN_CAL1 : W_IN_CAL0) + e), (ctx >= 0) ? {24'h0, 1'b1, 7'(ctx)} : 32'h0);
    in_cal[p][page][e] = ctx;
  endtask

  task automatic write_eg_ctx(int p, int c, bit en, int base, int size);
    int from = now_cycle();
    bit was = eg_ctx[p][c].en;
    int w = eg_transition[p][c].size();
    if (en != was) eg_transition[p][c].push_back('{from: from, to: 32'h7FFF_FFFF});
    apb_write(port_addr(p, W_EG_CTX + c), {en, 6'h00, 9'(base), 7'h00, 9'(size)});
    eg_ctx[p][c] = '{en: en, base: base, size: size};
    if (en && !was) egress_enabled(p, c, from, now_cycle());
    if (en != was) eg_transition[p][c][w].to = now_cycle() + 64;
  endtask

  task automatic write_eg_cal(int p, int page, int e, int ctx);
    apb_write(port_addr(p, (page ? W_EG_CAL1 : W_EG_CAL0) + e), (ctx >= 0) ? {24'h0, 1'b1, 7'(ctx)} : 32'h0);
    eg_cal[p][page][e] = ctx;
  endtask

  // The switch is pending from the start of the write, since a round may
  // start while the write is still in flight
  task automatic switch_in_page(int p, int page);
    int from = now_cycle();
    in_switch[p] = '{pending: 1, page: page, from: from, to: 32'h7FFF_FFFF};
    apb_write(port_addr(p, W_IN_CAL_CTRL), page);
    in_switch[p].to = now_cycle();
    if (verbose) info($sformatf("port %0d ingress page %0d written from %0d", p, page, from));
  endtask

  task automatic switch_eg_page(int p, int page);
    int from = now_cycle();
    eg_switch[p] = '{pending: 1, page: page, from: from, to: 32'h7FFF_FFFF};
    apb_write(port_addr(p, W_EG_CAL_CTRL), page);
    eg_switch[p].to = now_cycle();
  endtask

  function automatic void plan_context(int port, int ctx, int ts, int first_slot, int step, real gbps, real ppm,
                                       int dport, int dctx, int lead = 45, bit strict = 1);
    plan_ts[port][ctx]     = ts;
    for (int i = 0; i < ts; i++) plan_slot[port][ctx][i] = first_slot + i * step;
    plan_gbps[port][ctx]   = gbps;
    plan_ppm[port][ctx]    = ppm;
    plan_dport[port][ctx]  = dport;
    plan_dctx[port][ctx]   = dctx;
    plan_lead[port][ctx]   = lead;
    plan_strict[port][ctx] = strict;
    plan_done[port][ctx]   = 0;
    plan_eg_first[port][ctx] = -1;
  endfunction

  function automatic void plan_slot_at(int port, int ctx, int i, int slot);
    plan_slot[port][ctx][i] = slot;
  endfunction

  // Egress slots first, first + step, ... instead of the placement rule
  function automatic void plan_egress_slots(int port, int ctx, int first, int step);
    plan_eg_first[port][ctx] = first;
    plan_eg_step[port][ctx]  = step;
  endfunction

  // Local loopback: port p context c to port p context c
  function automatic void plan_loop(int port, int ctx, int slot, real gbps, real ppm);
    plan_context(port, ctx, 1, slot, 1, gbps, ppm, 4 * instance_id + port, ctx);
  endfunction

  function automatic int cyclic_gap(int port, int ctx, int page);
    int slots [$];
    int gap = 8 * ROUND_SLOTS;
    for (int e = 0; e < CAL_ENTRIES; e++) if (eg_cal[port][page][e] == ctx) slots.push_back(e);
    foreach (slots[i]) begin
      int d = ((slots[(i + 1) % slots.size()] - slots[i]) % ROUND_SLOTS + ROUND_SLOTS) % ROUND_SLOTS;
      if (d == 0) d = ROUND_SLOTS;
      if (8 * d < gap) gap = 8 * d;
    end
    return gap;
  endfunction

  task automatic provision_egress(int p, int c);
    int q = plan_dport[p][c] & 3;
    int size = 6 * plan_ts[p][c];
    int dctx = plan_dctx[p][c];
    int lead = 0;
    if ((plan_dport[p][c] >> 2) != instance_id || !port_ready[q]) return;
    if (plan_eg_first[p][c] < 0) begin
      lead = place_egress_lead(q, 0, p, plan_slot[p][c], plan_ts[p][c], plan_lead[p][c], plan_strict[p][c]);
      if (lead < 0) begin
        fail($sformatf("bench: no egress slots for port %0d context %0d", q, dctx));
        return;
      end
    end
    for (int i = 0; i < plan_ts[p][c]; i++) begin
      int e = (plan_eg_first[p][c] >= 0) ? (plan_eg_first[p][c] + i * plan_eg_step[p][c]) % ROUND_SLOTS
                                          : ((arrival_slot(p, plan_slot[p][c][i], egress_offset) + lead) % ROUND_SLOTS + ROUND_SLOTS) % ROUND_SLOTS;
      write_eg_cal(q, 0, e, dctx);
    end
    pac_gap[q][dctx] = cyclic_gap(q, dctx, 0);
    write_eg_ctx(q, dctx, 1, next_word[q], size);
    next_word[q] += size;
  endtask

  // One egress context for several sources, slots first, first + step, ...
  task automatic provision_shared_egress(int q, int dctx, int ts, int first, int step);
    for (int i = 0; i < ts; i++) write_eg_cal(q, 0, (first + i * step) % ROUND_SLOTS, dctx);
    pac_gap[q][dctx] = cyclic_gap(q, dctx, 0);
    write_eg_ctx(q, dctx, 1, next_word[q], 6 * ts);
    next_word[q] += 6 * ts;
  endtask

  task automatic provision_ingress(int p, int c);
    for (int i = 0; i < plan_ts[p][c]; i++) write_in_cal(p, 0, plan_slot[p][c][i], c);
    write_in_ctx(p, c, 1, plan_dport[p][c], plan_dctx[p][c], next_block[p], plan_ts[p][c]);
    next_block[p] += plan_ts[p][c];
  endtask

  // One-TS contexts take their egress slots first, since only they are
  // bound to 40 to 50 slots after their arrival
  task automatic provision();
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++)
        if (plan_ts[p][c] == 1 && !plan_done[p][c]) provision_egress(p, c);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++)
        if (plan_ts[p][c] > 1 && !plan_done[p][c]) provision_egress(p, c);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++)
        if (plan_ts[p][c] > 0 && !plan_done[p][c] && port_ready[p]) begin
          provision_ingress(p, c);
          plan_done[p][c] = 1;
        end
  endtask

  function automatic void plan_clear_port(int p);
    for (int c = 0; c < NCTX; c++) begin
      plan_ts[p][c] = 0;
      client_rate[p][c] = 0.0;
    end
    next_block[p] = 0;
    next_word[p]  = 0;
  endfunction

  // CLIENT TRAFFIC
  task automatic start_traffic(bit in_step);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++)
        if (plan_ts[p][c] > 0 && client_rate[p][c] == 0.0) begin
          client_rate[p][c]  = words_per_ns(plan_gbps[p][c], plan_ppm[p][c]);
          client_phase[p][c] = in_step ? 0.0 : ($urandom_range(0, 999) / 1000.0) / client_rate[p][c];
          clients_changed[p] = 1;
        end
    traffic_on = 1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge fab_clk);
  endtask

  task automatic wait_rounds(int n);
    wait_cycles(n * ROUND_CYCLES);
  endtask

  // COUNTER CHECKS
  task automatic check_port_counter(int p, int i);
    logic [31:0] value;
    int v;
    apb_read(port_addr(p, W_COUNTERS + i), value);
    v = (i == C_IN_DROP_RX) ? int'(value[15:0]) : int'(value);
    if (xp_unchecked[p][i]) begin
      if (verbose) info($sformatf("port %0d %s = %0d (not predicted)", p, port_counter_name(i), v));
      return;
    end
    if (v < xp_lo[p][i] || v > xp_hi[p][i])
      fail($sformatf("port %0d %s = %0d, expected %0d to %0d", p, port_counter_name(i), v, xp_lo[p][i], xp_hi[p][i]));
    else if (verbose)
      info($sformatf("port %0d %s = %0d (%0d to %0d)", p, port_counter_name(i), v, xp_lo[p][i], xp_hi[p][i]));
  endtask

  task automatic check_top_counter(int i);
    logic [31:0] value;
    int v;
    apb_read(REG_MARKER_MISS + 16'(4 * i), value);
    v = int'(value);
    if (xt_unchecked[i]) return;
    if (v < xt_lo[i] || v > xt_hi[i])
      fail($sformatf("%s = %0d, expected %0d to %0d", top_counter_name(i), v, xt_lo[i], xt_hi[i]));
    else if (verbose)
      info($sformatf("%s = %0d (%0d to %0d)", top_counter_name(i), v, xt_lo[i], xt_hi[i]));
  endtask

  // Counters that a run requires to be 0 while traffic runs
  task automatic require_zero(int p, int i);
    logic [31:0] value;
    apb_read(port_addr(p, W_COUNTERS + i), value);
    if (value != 0) fail($sformatf("port %0d %s = %0d during traffic, expected 0", p, port_counter_name(i), value));
  endtask

  // Occupancy and sequence state of one egress context
  task automatic check_eg_stat(int p, int c, bit final_state);
    logic [31:0] value;
    int held_lo;
    int held_hi;
    int seq = -1;
    int ring = 32 * eg_ctx[p][c].size;
    // The design samples somewhere inside the access, so the bounds take
    // the model before and after it
    int alloc_before = eg_alloc[p][c];
    int released_before = eg_released[p][c];
    apb_read(port_addr(p, W_EG_STAT + c), value);
    held_hi = eg_alloc[p][c] + eg_alloc_opt[p][c] - released_before;
    held_lo = final_state ? eg_alloc[p][c] - eg_released[p][c] : alloc_before - eg_released[p][c] - 384;
    if (held_lo < 0) held_lo = 0;
    if (int'(value[29:16]) > ring - 32)
      fail($sformatf("port %0d EG_STAT[%0d]: occupancy %0d bytes in a ring of %0d, above the ring less 32", p, c, value[29:16], ring));
    if (int'(value[29:16]) < held_lo || int'(value[29:16]) > held_hi)
      fail($sformatf("port %0d EG_STAT[%0d]: occupancy %0d, expected %0d to %0d", p, c, value[29:16], held_lo, held_hi));
    // The expected sequence number follows the last cell that met the
    // partition, unless a cell that may have been lost comes after it
    for (int i = 0; i < eg_cells[p][c].size(); i++) begin
      eg_cell_t e = eg_cells[p][c][i];
      if (e.optional == 0 || e.state == CELL_DELIVERED || e.space_drop) seq = (e.seq + 1) % 65536;
      else seq = -1;
    end
    if (final_state && seq >= 0 && int'(value[15:0]) != seq)
      fail($sformatf("port %0d EG_STAT[%0d]: expected sequence number %0d, model %0d", p, c, value[15:0], seq));
  endtask

  // END OF A RUN
  // Clients stop and both calendars move to their empty page, so that no
  // counter moves while they are read.
  task automatic quiesce();
    traffic_on = 0;
    for (int p = 0; p < NPORT; p++) begin
      int page;
      if (!port_ready[p]) continue;
      page = 1 - in_page[p];
      for (int e = 0; e < CAL_ENTRIES; e++)
        if (in_cal[p][page][e] >= 0) fail($sformatf("bench: ingress page %0d of port %0d is not empty", page, p));
      switch_in_page(p, page);
    end
    for (int p = 0; p < NPORT; p++) begin
      int page;
      if (!port_ready[p]) continue;
      page = 1 - eg_page[p];
      switch_eg_page(p, page);
    end
    // Both switches hold from the next round clearly after the writes
    wait_cycles(quiet_from() - now_cycle());
  endtask

  function automatic int quiet_from();
    int written = now_cycle();
    int ingress = round_start_cycle;
    int egress = u_rx_monitor.eg_next_round;
    while (ingress - 64 <= written) ingress += ROUND_CYCLES;
    if (egress < 0) return ingress + 8 + 200;
    while (egress - 64 <= written) egress += ROUND_CYCLES;
    return max_int(ingress + 8, egress) + 200;
  endfunction

  task automatic check_all_counters(int stat_samples = 4);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++)
        if (eg_ctx[p][c].en || eg_cells[p][c].size() > 0) resolve_context(p, c);
    for (int p = 0; p < NPORT; p++) begin
      int used [$];
      if (!port_ready[p]) continue;
      for (int i = 0; i < C_NUM; i++) check_port_counter(p, i);
      // A few contexts spread over those that received cells
      for (int c = 0; c < NCTX; c++) if (eg_ctx[p][c].en && eg_cells[p][c].size() > 0) used.push_back(c);
      for (int k = 0; k < stat_samples && k < used.size(); k++) check_eg_stat(p, used[k * used.size() / stat_samples], 1);
    end
    for (int i = 0; i < T_NUM; i++) check_top_counter(i);
  endtask

  task automatic end_of_run();
    quiesce();
    check_all_counters();
  endtask

  // SUMMARY
  function automatic void summary();
    int cells = 0;
    int lo = 999;
    int hi = 0;
    int starts = 0;
    int underruns = 0;
    int peak = 0;
    int exact = 0;
    int visited = 0;
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < NCTX; c++) begin
        cells += ig_cells[p][c];
        starts += ig_starts[p][c];
        underruns += ig_underruns[p][c];
        if (ig_peak_fill[p][c] > peak) peak = ig_peak_fill[p][c];
        for (int n = MIN_COUNT; n <= MAX_COUNT; n++)
          if (ig_counts[p][c][n] > 0) begin
            if (n < lo) lo = n;
            if (n > hi) hi = n;
          end
        if (pac_visits[p][c] > 0) begin
          visited++;
          if (pac_exact[p][c]) exact++;
        end
      end
    info($sformatf("cells checked %0d (counts %0d to %0d, %0d starts, %0d underruns, peak ring fill %0d bytes), mapper words checked %0d",
                   cells, lo, hi, starts, underruns, peak, words_checked));
    info($sformatf("pacer: %0d of %0d visited contexts followed exactly; APB accesses %0d", exact, visited, u_apb.accesses));
    info($sformatf("a visit counts the words sent more than %0d and at most %0d cycles before its cell", lookback_min, lookback_max));
    if (release_timed > 0)
      info($sformatf("%0d mapper words shown %0d to %0d cycles after their visit", release_timed, release_lag_min, release_lag_max));
    for (int p = 0; p < NPORT; p++)
      if (joined_timed[p] > 0)
        info($sformatf("port %0d, after joining a running egress round: %0d mapper words shown %0d to %0d cycles after their visit",
                       p, joined_timed[p], joined_lag_min[p], joined_lag_max[p]));
  endfunction

  bit finished;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    summary();
    $display("FIGURE cycles %0d", now_cycle());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask
