  // CONTEXTS PER PORT
  localparam int CONTEXTS = sar_pkg::N_CTX;

  // Client rates in Gb/s. A full TS gives 110.2 bytes a round and an ODU0
  // client 105.4; SEVEN_WORDS gives exactly 112 bytes a round.
  function automatic real seven_words_gbps();
    return 112.0 * 8.0 / (ROUND_CYCLES * fab_period_ns);
  endfunction

  // Four full ports in loopback, 40 two-TS contexts each, in slots s and
  // s + 45. Two TS a context keep the table writes down to 240 a port. Each
  // egress slot lies 22 slots after an arrival, half-way to the next.
  task automatic plan_full_ports(real ppm);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < 40; c++) plan_context(p, c, 2, c, 45, 2 * TS_GBPS, ppm, 4 * instance_id + p, c, 22, 0);
  endtask

  // PAYLOAD THROUGHPUT
  // Bytes shown at the four mapper ports over whole rounds
  task automatic measure_payload(int rounds, output real gbps);
    int words_from = 0;
    int words_to = 0;
    int from;
    int to;
    for (int p = 0; p < NPORT; p++) words_from += eg_words_port[p];
    from = now_cycle();
    wait_rounds(rounds);
    to = now_cycle();
    for (int p = 0; p < NPORT; p++) words_to += eg_words_port[p];
    gbps = 128.0 * (words_to - words_from) / ((to - from) * fab_period_ns);
    $display("FIGURE window_start_ns %0d", int'(from * fab_period_ns));
    $display("FIGURE window_end_ns %0d", int'(to * fab_period_ns));
  endtask

  task automatic require_clean_ports();
    for (int p = 0; p < NPORT; p++) begin
      if (!port_ready[p]) continue;
      require_zero(p, C_IN_UNDERRUN);
      require_zero(p, C_EG_UNDERRUN);
      require_zero(p, C_IN_DROP_RING);
      require_zero(p, C_EG_DROP_SPACE);
    end
  endtask

  // Egress state of a few contexts while traffic runs
  task automatic sample_eg_stat(int p, int count);
    int n = 0;
    for (int c = 0; c < NCTX && n < count; c++)
      if (eg_ctx[p][c].en && eg_cells[p][c].size() > 0) begin
        check_eg_stat(p, c, 0);
        n++;
      end
  endtask

  task automatic expect_align(bit locked);
    logic [31:0] value;
    apb_read(REG_ALIGN_STATUS, value);
    if (value[0] !== locked) fail($sformatf("ALIGN_STATUS %08h, expected locked %0d", value, locked));
    if (locked) begin
      int d = (int'(value[15:8]) - aligner_frame) & 8'hFF;
      if (d > 1 && d < 255)
        fail($sformatf("ALIGN_STATUS frame %0d, the last marker pair had frame %0d", value[15:8], aligner_frame));
    end
  endtask

  // INGRESS CALENDAR READS IN TRAFFIC
  // A table read may meet the lookup of a visit. Each read must return the
  // entry as written, and the cell checks see any visit that moved.
  bit calendar_reads_on;
  int calendar_reads;

  task automatic read_calendars();
    int e = 0;
    while (calendar_reads_on) begin
      for (int p = 0; p < NPORT && calendar_reads_on; p++) begin
        int page = in_page[p];
        int ctx = in_cal[p][page][e];
        apb_expect(port_addr(p, (page ? W_IN_CAL1 : W_IN_CAL0) + e), (ctx >= 0) ? {24'h0, 1'b1, 7'(ctx)} : 32'h0,
                   "ingress calendar entry in traffic");
        calendar_reads++;
      end
      e = (e + 7) % ROUND_SLOTS;
    end
  endtask

  // EGRESS ENABLES AMONG VISITS
  // Contexts whose clients have stopped are disabled and enabled again, one
  // each, every enabling write started one cycle later in the slot period
  // than the one before, so that some of them meet the visits of a full
  // calendar. Every enable clears the context's sequence state, which
  // EG_STAT shows. A context enabled twice would show only its first.
  task automatic reenable_egress(int p, int first, int count);
    for (int c = first; c < first + count; c++)
      write_in_ctx(p, c, 0, in_ctx[p][c].dport, in_ctx[p][c].dctx, in_ctx[p][c].base, in_ctx[p][c].ts);
    wait_cycles(200);
    for (int k = 0; k < count; k++) begin
      int c = first + k;
      write_eg_ctx(p, c, 0, eg_ctx[p][c].base, eg_ctx[p][c].size);
      while (((now_cycle() - u_rx_monitor.eg_next_round) % 8 + 8) % 8 != k % 8) wait_cycles(1);
      write_eg_ctx(p, c, 1, eg_ctx[p][c].base, eg_ctx[p][c].size);
      apb_expect(port_addr(p, W_EG_STAT + c), 0, $sformatf("port %0d EG_STAT[%0d] after its enable", p, c));
    end
  endtask

  // EGRESS ENABLES AT VISITS
  // Running contexts of egress port q are disabled and enabled again, the
  // enabling access started 'first' to 'last' cycles before a visit of its
  // context. The crossing into fab_clk gives the enable the same cycle for
  // every start within one fab_clk period, so leads less than a cycle apart
  // meet each cycle of the visit. pclk is held low before each enabling
  // access to start it at its lead. A context is taken again once it shows
  // words again.
  localparam real LEAD_STEP = 0.95;

  function automatic int next_visit(int q, int c, int from);
    int start = u_rx_monitor.eg_next_round - ROUND_CYCLES;
    int best = -1;
    for (int e = 0; e < CAL_ENTRIES; e++)
      if (eg_cal[q][eg_page[q]][e] == c) begin
        int v = start + 8 + 8 * e;
        while (v < from) v += ROUND_CYCLES;
        if (best < 0 || v < best) best = v;
      end
    return best;
  endfunction

  task automatic enables_at_visits(int q, int contexts [$], real first, real last);
    int  leads = int'($ceil((last - first) / LEAD_STEP)) + 1;
    real step = (last - first) / (leads - 1);
    bit  done [int];
    real lead_lo = 1.0e9;
    real lead_hi = -1.0e9;
    int  last_enable = now_cycle();
    while (done.size() < leads) begin
      real lead;
      real start;
      real start_ns;
      int  c = -1;
      int  visit;
      int  j;

      // The earliest access start at a lead not yet taken, before a visit
      // of a running context, that leaves 28 cycles for the disabling write
      foreach (contexts[i]) begin
        if (eg_fresh[q][contexts[i]]) continue;
        for (int v = next_visit(q, contexts[i], now_cycle() + 28 + int'(first));
             v >= 0 && v < now_cycle() + 28 + int'(last) + ROUND_CYCLES; v = next_visit(q, contexts[i], v + 1))
          for (int k = 0; k < leads; k++)
            if (!done.exists(k) && v - (first + k * step) >= now_cycle() + 28 && (c < 0 || v - (first + k * step) < start)) begin
              c = contexts[i];
              visit = v;
              j = k;
              start = v - (first + k * step);
            end
      end
      if (c < 0 && now_cycle() - last_enable > 2 * ROUND_CYCLES) begin
        fail($sformatf("bench: no running context of egress port %0d to enable again", q));
        break;
      end
      if (c < 0) begin
        wait_cycles(8);
        continue;
      end
      done[j] = 1;
      start_ns = $floor(start * fab_period_ns * 1000.0 + 0.5) / 1000.0;

      // An access asked for at a falling edge of pclk starts at the next one
      write_eg_ctx(q, c, 0, eg_ctx[q][c].base, eg_ctx[q][c].size);
      @(negedge pclk);
      while (start_ns - $realtime >= 4.0 * pclk_half_ns) @(negedge pclk);
      pclk_stretch_ns = start_ns - $realtime - 2.0 * pclk_half_ns;
      if (pclk_stretch_ns < 0.0) fail($sformatf("bench: enabling access of port %0d context %0d late for its lead", q, c));
      fork
        write_eg_ctx(q, c, 1, eg_ctx[q][c].base, eg_ctx[q][c].size);
        begin
          @(posedge apb_psel);
          lead = (visit * fab_period_ns - $realtime) / fab_period_ns;
        end
      join
      last_enable = now_cycle();
      if (lead < lead_lo) lead_lo = lead;
      if (lead > lead_hi) lead_hi = lead;
      if (verbose) info($sformatf("port %0d context %0d enabled %0.2f cycles before its visit at %0d", q, c, lead, visit));
    end
    info($sformatf("port %0d: %0d egress enables started %0.2f to %0.2f cycles before a visit, %0.2f cycles apart",
                   q, leads, lead_lo, lead_hi, step));
  endtask

  // Each context enabled again shows words within two rounds
  task automatic wait_restarts(int q, int contexts [$]);
    int deadline = now_cycle() + 2 * ROUND_CYCLES;
    foreach (contexts[i]) while (eg_fresh[q][contexts[i]] && now_cycle() < deadline) wait_cycles(8);
    foreach (contexts[i])
      if (eg_fresh[q][contexts[i]])
        fail($sformatf("port %0d context %0d: no word within two rounds of its last enable", q, contexts[i]));
  endtask

  // 1. WORKLOAD
  // Four full ports, all TS in step, with a window of whole rounds. The
  // ports are enabled one at a time at the real pclk, all after the lock,
  // so each must join the running egress round. The tables are then
  // written, and the ingress calendars read throughout the traffic, at the
  // faster pclk of the other runs. Sign-off's power run keeps the real pclk
  // there (+table_pclk_ns=10), since power is judged at the mode's periods.
  task automatic run_workload();
    real gbps;
    watchdog_us = (table_pclk_ns > 2.0) ? 240 : 60;
    reset_all();
    write_instance(2);
    for (int p = 0; p < NPORT; p++) enable_ports(1 << p);
    plan_full_ports(0.0);
    set_pclk_period(table_pclk_ns);
    provision();
    start_traffic(1);
    calendar_reads_on = 1;
    fork
      read_calendars();
    join_none
    wait_rounds(2);
    measure_payload(4, gbps);
    calendar_reads_on = 0;
    info($sformatf("%0d ingress calendar entries read in traffic", calendar_reads));
    $display("FIGURE payload_gbps %0.2f", gbps);
    if (gbps < 412.0) fail($sformatf("payload %0.2f Gb/s, below 412", gbps));
    require_clean_ports();
    reenable_egress(0, 32, 8);
    end_of_run();
  endtask

  // 2. RATE OFFSETS
  // Nominal, +20 ppm and -20 ppm clients, ODU0 clients at -20 ppm and
  // contexts of two, four and six TS, with random phases. The last loop of
  // each port is context 55, so that a high row of every context table
  // carries traffic.
  task automatic run_rates();
    real odu0 = ODU0_GBPS;
    watchdog_us = 60;
    reset_all();
    bring_up(4'hF);
    for (int p = 0; p < NPORT; p++) begin
      plan_loop(p, 0, 0 + p, TS_GBPS, 0.0);
      plan_loop(p, 1, 11 + p, TS_GBPS, 20.0);
      plan_loop(p, 2, 22 + p, TS_GBPS, -20.0);
      plan_loop(p, 3, 33 + p, odu0, -20.0);
      plan_loop(p, 4, 44 + p, odu0, -20.0);
      plan_loop(p, 5, 55 + p, odu0, 20.0);
      plan_loop(p, 55, 66 + p, TS_GBPS, 20.0);
    end
    // Slots 22 or 23 apart for four TS, 45 for two
    plan_context(1, 9, 4, 5, 22, 4 * TS_GBPS, 20.0, 4 * instance_id + 1, 9);
    plan_slot_at(1, 9, 2, 50);
    plan_slot_at(1, 9, 3, 72);
    // Port 3: six TS, filtered at the top, with a burst of four words on
    // top of the client, so that the lane takes words of one context in
    // consecutive cycles while its ring has 32 or more free words
    plan_context(3, 9, 6, 7, 15, 6 * TS_GBPS, -20.0, 4 * ((instance_id + 1) % 4) + 3, 9);
    plan_context(2, 9, 2, 8, 45, 2 * odu0, -20.0, 4 * instance_id + 2, 9);
    // Port 0 context 60 sends to egress port 2 context 60, which is never
    // enabled, while port 2 context 0 holds data in bank words 0 to 5
    plan_context(0, 60, 1, 30, 1, TS_GBPS, 0.0, 4 * instance_id + 2, 60);
    plan_done[0][60] = 1;
    provision();
    provision_ingress(0, 60);
    start_traffic(0);
    wait_rounds(2);
    send_burst(3, 9, 4);
    for (int i = 0; i < 2; i++) begin
      wait_rounds(1);
      for (int p = 0; p < NPORT; p++) sample_eg_stat(p, 3);
    end
    require_clean_ports();
    for (int p = 0; p < NPORT; p++) require_zero(p, C_IN_DROP_RX);
    end_of_run();
  endtask

  // 3. FIRST CELL TO AN IDLE PORT, ONE CONTEXT, WRITES BEHIND READS,
  // EGRESS ENABLES AT VISITS
  task automatic run_first_cell();
    int one_ts [12] = '{1, 3, 10, 24, 30, 35, 42, 60, 63, 80, 85, 88};
    int two_ts [4] = '{5, 12, 20, 27};
    int three_ts [2] = '{8, 15};
    int remote [$];
    int traffic_start;
    int phase_start;
    watchdog_us = 60;
    reset_all();
    bring_up(4'hF);
    // Port 2 carries a single context
    plan_loop(2, 0, 40, TS_GBPS, 0.0);
    // Port 1: one group's cells arrive while the other group's visits read
    for (int c = 0; c < 8; c++) begin
      plan_loop(1, c, c, TS_GBPS, 0.0);
      plan_loop(1, 8 + c, 45 + c, TS_GBPS, 10.0);
    end
    provision();
    start_traffic(0);
    traffic_start = now_cycle();

    // Egress port 0: contexts of one to three TS from ports 2 and 3, whose
    // egress sides are enabled again at their visits below
    foreach (one_ts[i]) begin
      plan_context(2, 10 + i, 1, one_ts[i], 1, TS_GBPS, 0.0, 4 * instance_id, 10 + i);
      remote.push_back(10 + i);
    end
    foreach (two_ts[i]) begin
      plan_context(3, 30 + i, 2, two_ts[i], 45, 2 * TS_GBPS, 0.0, 4 * instance_id, 30 + i, 22, 0);
      remote.push_back(30 + i);
    end
    foreach (three_ts[i]) begin
      plan_context(3, 40 + i, 3, three_ts[i], 30, 3 * TS_GBPS, 0.0, 4 * instance_id, 40 + i, 15, 0);
      remote.push_back(40 + i);
    end
    provision();
    start_traffic(0);
    if (now_cycle() < traffic_start + 2 * ROUND_CYCLES) wait_cycles(traffic_start + 2 * ROUND_CYCLES - now_cycle());

    // Port 3 has seen no cell since reset; the first arrives now
    plan_context(0, 5, 1, 60, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 7);
    provision();
    start_traffic(0);
    phase_start = now_cycle();
    enables_at_visits(0, remote, 6.0, 40.0);
    wait_restarts(0, remote);
    if (now_cycle() < phase_start + 3 * ROUND_CYCLES) wait_cycles(phase_start + 3 * ROUND_CYCLES - now_cycle());
    if (eg_words[3][7] == 0) fail("no word reached mapper 3 from its first cells");
    if (eg_words[2][0] == 0) fail("no word reached mapper 2 from its only context");
    require_clean_ports();
    end_of_run();
  endtask

  // 4. STEP IN PLANE DELAY, CHANGE OF SKEW
  // The planes fall behind in turn (A5), so that a deskew FIFO fills, drains
  // and fills again. No plane's delay moves by more than 16 cycles.
  task automatic run_delay_step();
    watchdog_us = 60;
    loop_delay = '{24, 24};
    reset_all();
    bring_up(4'hF);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < 6; c++) plan_loop(p, c, 14 * c + p, (c % 2) ? ODU0_GBPS : TS_GBPS, (c % 3 - 1) * 20.0);
    provision();
    start_traffic(0);
    wait_rounds(2);

    loop_delay = '{24, 32};
    info("plane 1 falls behind by 8 words");
    wait_rounds(1);
    loop_delay = '{32, 32};
    info("plane 0 falls behind by 8 words");
    wait_rounds(1);
    apb_expect(REG_MARKER_MISS, 0, "MARKER_MISS after the planes fell behind in turn");
    apb_expect(REG_ALIGN_LOSS, 0, "ALIGN_LOSS after the planes fell behind in turn");

    loop_delay = '{32, 40};
    info("plane 1 falls behind by 8 words again");
    wait_rounds(1);
    loop_delay = '{35, 40};
    info("plane skew changed to 5 words");
    wait_rounds(1);
    require_clean_ports();
    expect_align(1);
    end_of_run();
  endtask

  // DISCARD JUST BEFORE A START
  // A waiting one-TS context with a full ring gets a burst of words around
  // its first visit, so that the lane's operation just before the visit is
  // a discard of the same context. The start must take the discard into
  // account, which the count of the next cell shows. Both bursts keep the
  // demapper's limit of 7n + 1 words in n rounds.
  bit discard_phase_done;

  task automatic send_burst(int p, int c, int words);
    int target = sent[p][c] + words;
    burst_ctx[p] = c;
    burst_words[p] = words;
    while (sent[p][c] < target) wait_cycles(1);
  endtask

  task automatic discard_before_start(int p, int c, int slot);
    int burst_at;
    int visit;
    write_in_ctx(p, c, 1, 4 * ((instance_id + 1) % 4) + p, c, next_block[p], 1);
    next_block[p]++;
    send_burst(p, c, 8);
    burst_at = now_cycle();

    // The lane meets words sent 28 or more cycles before the cell leaves on
    // the plane ahead of the visit, so the burst is centred there
    visit = round_start_cycle + 8 * slot + ((p >= 2) ? 4 : 0);
    while (visit - 34 < burst_at + ROUND_CYCLES + 40) visit += ROUND_CYCLES;
    wait_cycles(visit - 300 - now_cycle());
    write_in_cal(p, 0, slot, c);
    wait_cycles(visit - 34 - now_cycle());
    send_burst(p, c, 7);
    wait_cycles(visit + ROUND_CYCLES + 40 - now_cycle());
    if (ig_starts[p][c] != 1 || ig_cells[p][c] != 2)
      fail($sformatf("bench: port %0d context %0d sent %0d cells with %0d starts, expected a start and one more cell",
                     p, c, ig_cells[p][c], ig_starts[p][c]));
    discard_phase_done = 1;
  endtask

  // 5. MARKER FAULTS
  // Plane 0 is late by the largest legal skew throughout. Port 1 context 10
  // meanwhile takes a discard just before its start.
  task automatic run_markers();
    watchdog_us = 60;
    loop_delay = '{32, 24};
    reset_all();
    bring_up(4'h3);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 4; c++) plan_loop(p, c, 20 * c + p, TS_GBPS, 0.0);
    provision();
    start_traffic(0);
    fork
      discard_before_start(1, 10, 50);
    join_none
    wait_rounds(2);

    // One marker lost from plane 0: one miss, the planes stay paired (A1)
    add_fault(F_MARKER_REMOVE, 0, now_cycle());
    wait_cycles(ROUND_CYCLES + 100);
    apb_expect(REG_MARKER_MISS, 1, "MARKER_MISS after one lost marker");
    apb_expect(REG_ALIGN_LOSS, 0, "ALIGN_LOSS after one lost marker");
    expect_align(1);

    // One wrong frame number on plane 1 (A4)
    add_fault(F_FRAME, 1, now_cycle());
    wait_cycles(ROUND_CYCLES + 100);
    apb_expect(REG_MARKER_MISS, 2, "MARKER_MISS after a wrong frame number");
    apb_expect(REG_ALIGN_LOSS, 0, "ALIGN_LOSS after a wrong frame number");

    // Three markers lost in a row: loss and a flush (A3), after one whole
    // pair that ends the run of misses. While the aligner hunts, a marker
    // lost, a stall and a stale frame number (A2) must not make it lock on
    // the wrong pair.
    for (int i = 1; i <= 3; i++) add_fault(F_MARKER_REMOVE, 1, now_cycle() + i * ROUND_CYCLES);
    add_fault(F_MARKER_REMOVE, 0, now_cycle() + 4 * ROUND_CYCLES);
    add_fault(F_STALL, 1, now_cycle() + 4 * ROUND_CYCLES);
    add_fault(F_FRAME_BACK, 0, now_cycle() + 5 * ROUND_CYCLES);
    while (faults[faults.size() - 1].done_cycle < 0) wait_cycles(16);
    wait_cycles(100);
    apb_expect(REG_MARKER_MISS, 5, "MARKER_MISS after three misses in a row");
    apb_expect(REG_ALIGN_LOSS, 1, "ALIGN_LOSS after three misses in a row");
    expect_align(0);
    if (aligner_lock_count != 1) fail($sformatf("bench: aligner model locked %0d times before the matching pair", aligner_lock_count));
    wait_cycles(ROUND_CYCLES);
    expect_align(1);
    if (aligner_lock_count != 2) fail($sformatf("bench: aligner model locked %0d times", aligner_lock_count));
    foreach (faults[i]) if (faults[i].done_cycle < 0) fail($sformatf("bench: fault %0d not applied", faults[i].kind));
    wait (discard_phase_done);
    end_of_run();
  endtask

  // 6. PORT DISABLE AND ENABLE IN TRAFFIC
  task automatic run_port_disable();
    logic [31:0] value;
    int polls = 0;
    watchdog_us = 60;
    reset_all();
    bring_up(4'hF);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < 4; c++) plan_loop(p, c, 10 * c + p, TS_GBPS, 0.0);
    // Cells from port 1 for port 0, in a slot where port 0 receives nothing else
    plan_context(1, 10, 1, 50, 1, TS_GBPS, 0.0, 4 * instance_id + 0, 20);
    provision();
    start_traffic(0);
    wait_rounds(2);

    // The port stays ready to the end of its slot period, so the first
    // access may still be answered. Once PORT_READY has fallen, every
    // access to the port ends with pslverr.
    disable_ports(4'h1);
    apb_read(port_addr(0, W_IN_CTX + 0), value, 2);
    do begin
      apb_read(REG_PORT_READY, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 20);
    if (value[0] !== 1'b0) fail($sformatf("PORT_READY %0h after disabling port 0", value));
    apb_read(port_addr(0, W_IN_CTX + 0), value, 1);
    apb_write(port_addr(0, W_IN_CTX + 1), 32'h8000_0001, 1);
    wait_rounds(1);
    apb_read(port_addr(0, W_EG_CTX + 2), value, 1);

    // Back up: tables are empty and must be written again
    enable_ports(4'h1);
    apb_expect(port_addr(0, W_IN_CTX + 0), 0, "IN_CTX[0] after the port came back");
    apb_expect(port_addr(0, W_COUNTERS + C_CELLS_SENT), 0, "CELLS_SENT after the port came back");
    for (int c = 0; c < NCTX; c++) begin
      plan_done[0][c] = 0;
      client_rate[0][c] = 0.0;
    end
    plan_done[1][10] = 0;
    next_block[0] = 0;
    next_word[0] = 0;
    provision_egress(1, 10);
    plan_done[1][10] = 1;
    provision();
    start_traffic(0);
    wait_rounds(2);
    end_of_run();
  endtask

  // 7. RESET OF EACH DOMAIN ALONE
  task automatic reprovision_all();
    for (int p = 0; p < NPORT; p++) begin
      next_block[p] = 0;
      next_word[p] = 0;
      for (int c = 0; c < NCTX; c++) plan_done[p][c] = 0;
    end
    provision();
  endtask

  // The first word of a release at any mapper port
  task automatic wait_release_start();
    bit shown [NPORT] = '{default: 1};
    forever begin
      @(posedge line_clk);
      for (int p = 0; p < NPORT; p++)
        if (map_valid(p) && !shown[p]) begin
          info($sformatf("mapper %0d starts a release", p));
          return;
        end
      for (int p = 0; p < NPORT; p++) shown[p] = map_valid(p);
    end
  endtask

  // Entries written before a fab reset, all with the valid or enable bit
  // clear, so that they change no traffic
  typedef struct {
    int word;
    logic [31:0] value;
  } table_write_t;

  task automatic run_resets();
    logic [31:0] value;
    bit err;
    bit aborted;
    int oldest;
    int sent_before;
    int phase_start;
    table_write_t written [$] = '{'{W_IN_CTX + 63, 32'h0A2A_0A01}, '{W_EG_CTX + 63, 32'h0055_0006},
                                  '{W_IN_CAL0 + 95, 32'h7F}, '{W_EG_CAL0 + 95, 32'h7F},
                                  '{W_IN_CAL1 + 7, 32'h7F}, '{W_IN_CAL1 + 70, 32'h55}, '{W_IN_CAL1 + 95, 32'h2A},
                                  '{W_EG_CAL1 + 7, 32'h7F}, '{W_EG_CAL1 + 70, 32'h55}, '{W_EG_CAL1 + 95, 32'h2A}};
    watchdog_us = 80;
    reset_all();
    bring_up(4'hF);
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < 3; c++) plan_loop(p, c, 25 * c + 2 * p, TS_GBPS, 0.0);
    plan_loop(3, 3, 70, TS_GBPS, 0.0);
    provision();
    start_traffic(0);
    wait_rounds(2);

    // Port 3 context 3 loses its slot right after a cell, so that its ring
    // fills and drops words up to the fab reset
    fork
      begin
        int cells = ig_cells[3][3];
        while (ig_cells[3][3] == cells) wait_cycles(8);
        write_in_cal(3, 0, 70, -1);
      end
    join_none

    // rx of port 1: its words are dropped around the reset, its contexts
    // underrun and restart, and the driver sends in the first cycle after it
    pulse_rx_reset(1, 6);
    wait_rounds(2);

    // tx of port 2: mapper valid is 0 during the reset, and EG_WORDS_OUT
    // counts every word taken. Meanwhile entries that the fab reset must
    // clear are written to port 3's tables.
    pulse_tx_reset(2, 10);
    phase_start = now_cycle();
    foreach (written[i]) apb_write(port_addr(3, written[i].word), written[i].value);
    wait_cycles(phase_start + ROUND_CYCLES - now_cycle());
    check_words_out(2, "after a tx reset");

    // The unvisited ring holds 9 words, partly read ones included, and has
    // dropped every later word. Words of the last 64 cycles may still be
    // on their way.
    oldest = ig_offset[3][3] / 16;
    sent_before = sent_by(3, 3, now_cycle() - 64);
    apb_read(port_addr(3, W_COUNTERS + C_IN_DROP_RING), value);
    if (int'(value) < sent_before - oldest - 9 || int'(value) > sent[3][3] - oldest - 9)
      fail($sformatf("port 3 IN_DROP_RING = %0d with a full ring, expected %0d to %0d", value,
                     sent_before - oldest - 9, sent[3][3] - oldest - 9));

    // fab: an access to a partition ends with pslverr when the reset comes
    // in its first access cycle, 300 ps after the edge of pclk. The access
    // starts with a release at a mapper, so that the reset also stops a
    // read side that is taking words.
    wait_release_start();
    fork
      begin
        u_apb.access(0, port_addr(0, W_IN_CTX + 0), 0, value, err, aborted);
        if (aborted || !err) fail($sformatf("partition read caught by fab reset: pslverr %0d, aborted %0d", err, aborted));
      end
      begin
        wait (apb_psel);
        @(posedge pclk);
        #0.3;
        assert_fab_reset(1);
      end
    join
    // While the pclk side sees the fab reset, a top counter ends with
    // pslverr at once and a pclk register answers
    apb_read(REG_CELLS_RX, value, 1);
    apb_expect(REG_SAR_ID, SAR_ID_VALUE, "SAR_ID during fab reset");
    repeat (4) @(negedge fab_clk);
    release_fab_reset();
    ports_back(4'hF);
    // First access after PORT_READY: the tables are empty
    apb_expect(port_addr(0, W_IN_CTX + 0), 0, "IN_CTX[0] after fab reset");
    // Every counter of port 3 but IN_DROP_UNPROV, which counts the clients
    // of the emptied tables
    for (int i = 0; i < C_NUM; i++)
      if (i != C_IN_DROP_UNPROV) apb_expect(port_addr(3, W_COUNTERS + i), 0, {"port 3 ", port_counter_name(i), " after fab reset"});
    for (int i = 0; i < T_NUM; i++)
      if (i != T_MARKER_MISS) apb_expect(REG_MARKER_MISS + 16'(4 * i), 0, {top_counter_name(i), " after fab reset"});
    reprovision_all();
    // Provisioning leaves the written entries alone
    phase_start = now_cycle();
    foreach (written[i]) apb_expect(port_addr(3, written[i].word), 0, "port 3 table entry written before the fab reset");
    wait_cycles(phase_start + 2 * ROUND_CYCLES - now_cycle());

    // prst: an access in flight is abandoned, the pclk registers return to
    // their reset values, and the ports are disabled
    fork
      begin
        u_apb.access(0, port_addr(1, W_IN_CTX + 0), 0, value, err, aborted);
        if (!aborted) fail("bench: access was not caught by prst_n");
      end
      begin
        wait (apb_psel && apb_penable);
        @(negedge pclk);
        prst_n = 0;
        for (int p = 0; p < NPORT; p++) begin
          port_ready[p] = 0;
          port_up_at[p] = -1;
          eg_phase_known[p] = 0;
          port_check_from[p] = now_cycle() + 400;
          port_transition[p].push_back('{from: now_cycle(), to: now_cycle() + 400});
          rx_loss[p].push_back('{from: now_cycle() - 64, to: now_cycle() + 400});
          partition_reset(p);
          for (int c = 0; c < NCTX; c++) plan_done[p][c] = 0;
        end
      end
    join
    repeat (6) @(negedge pclk);
    prst_n = 1;
    repeat (3) @(posedge pclk);
    port_enable_mask = 0;
    instance_id = 0;
    egress_offset = 32;
    rx_filter = 'hF;
    apb_expect(REG_SAR_ID, SAR_ID_VALUE, "SAR_ID, first access after prst_n");
    apb_expect(REG_PORT_ENABLE, 0, "PORT_ENABLE after prst_n");
    apb_expect(REG_INSTANCE, 0, "INSTANCE after prst_n");
    apb_expect(REG_EGRESS_OFFSET, 32, "EGRESS_OFFSET after prst_n");
    apb_expect(REG_RX_FILTER, 'hF, "RX_FILTER after prst_n");
    wait_cycles(200);
    apb_expect(REG_PORT_READY, 0, "PORT_READY after prst_n");
    bring_up(4'hF);
    reprovision_all();
    wait_rounds(2);
    end_of_run();
    test_mode_resets();
  endtask

  // TEST MODE RESETS
  // With the synchronizers bypassed an rx reset still flushes both sides of
  // its FIFO, so an idle demapper adds no word. A FIFO whose pointers stand
  // at 0 can't show a side left unflushed, so a second pass follows one word
  // to an unprovisioned context on each port. The gates stand open, so
  // nothing kept in gated flops is judged afterwards.
  task automatic test_mode_resets();
    logic [31:0] counted [NPORT][2];
    logic [31:0] value;
    for (int p = 0; p < NPORT; p++) begin
      apb_read(port_addr(p, W_COUNTERS + C_IN_WORDS), counted[p][0]);
      apb_read(port_addr(p, W_COUNTERS + C_IN_DROP_UNPROV), counted[p][1]);
    end
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int p = 0; p < NPORT; p++) begin
          inject_ctx[p] = 100;
          counted[p][1]++;
        end
        wait_cycles(64);
      end
      @(negedge fab_clk);
      test_mode = 1;
      info("test mode on");
      wait_cycles(8);
      @(negedge line_clk);
      {rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n} = '0;
      repeat (6) @(negedge line_clk);
      {rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n} = '1;
      wait_cycles(64);
      @(negedge fab_clk);
      test_mode = 0;
      info("test mode off");
      wait_cycles(8);
      for (int p = 0; p < NPORT; p++) begin
        apb_read(port_addr(p, W_COUNTERS + C_IN_WORDS), value);
        if (value != counted[p][0]) fail($sformatf("port %0d IN_WORDS moved from %0d to %0d in a test-mode rx reset", p, counted[p][0], value));
        apb_read(port_addr(p, W_COUNTERS + C_IN_DROP_UNPROV), value);
        if (value != counted[p][1]) fail($sformatf("port %0d IN_DROP_UNPROV moved from %0d to %0d in a test-mode rx reset", p, counted[p][1], value));
      end
    end
  endtask

  // 8. PAGE SWITCH, WRITES IN TRAFFIC, SEQUENCE GAP, HEADER ERRORS, COUNT LIMITS
  task automatic run_traffic_changes();
    logic [31:0] value;
    int traffic_start;
    watchdog_us = 60;
    reset_all();
    bring_up(4'h3);
    for (int c = 0; c < 8; c++) plan_loop(0, c, c, TS_GBPS, (c % 3 - 1) * 20.0);
    plan_loop(0, 8, 8, seven_words_gbps(), 0.0);
    plan_loop(0, 9, 9, ODU0_GBPS, -20.0);
    for (int c = 0; c < 4; c++) plan_loop(1, c, 30 + 2 * c, TS_GBPS, 0.0);
    provision();

    // Port 1 context 8: egress ring without a slot, so that it fills (E5)
    plan_loop(1, 8, 50, TS_GBPS, 0.0);
    plan_done[1][8] = 1;
    pac_gap[1][8] = ROUND_CYCLES;
    write_eg_ctx(1, 8, 1, next_word[1], 6);
    next_word[1] += 6;
    provision_ingress(1, 8);

    // Page 1 of port 0 swaps slot pairs, on both sides
    for (int g = 0; g < 2; g++)
      for (int e = 0; e < CAL_ENTRIES; e++) begin
        int ctx = (g == 0) ? in_cal[0][0][e ^ 1] : eg_cal[0][0][e ^ 1];
        if (ctx < 0 || (e ^ 1) == MARKER_SLOT || e == MARKER_SLOT) continue;
        if (g == 0) write_in_cal(0, 1, e, ctx);
        else        write_eg_cal(0, 1, e, ctx);
      end
    // Context 10 is provisioned but not enabled; its client already sends
    write_in_cal(0, 0, 12, 10);
    write_in_cal(0, 1, 13, 10);
    plan_loop(0, 10, 12, TS_GBPS, 0.0);
    plan_done[0][10] = 1;
    provision_egress(0, 10);
    write_eg_cal(0, 1, eg_page_slot(0, 10) ^ 1, 10);
    start_traffic(0);
    traffic_start = now_cycle();

    // Second cell refused for space, then the slot
    while (eg_cells[1][8].size() < 2) wait_cycles(8);
    wait_cycles(64);
    apb_read(port_addr(1, W_COUNTERS + C_EG_DROP_SPACE), value);
    if (value != 1) fail($sformatf("port 1 EG_DROP_SPACE = %0d after the second cell for a ring without a slot, expected 1", value));
    if (eg_cells[1][8][1].state == CELL_PENDING && (eg_cells[1][8][1].optional & OPT_SPACE) != 0) begin
      eg_cells[1][8][1].state = CELL_DROPPED;
      eg_cells[1][8][1].space_drop = 1;
      eg_alloc_opt[1][8] -= eg_cells[1][8][1].count;
    end else begin
      fail("bench: the second cell of port 1 context 8 was not in doubt for space");
    end
    write_eg_cal(1, 0, egress_slot_of(1, 50, 45), 8);
    wait_cycles(traffic_start + 3 * ROUND_CYCLES - now_cycle());

    // Page switch on both sides
    switch_in_page(0, 1);
    switch_eg_page(0, 1);
    wait_rounds(2);

    // Writes in traffic: the same value again, an enable and a disable, and
    // egress context 1 off for a round. Its second enable since reset must
    // run as the first did.
    write_in_ctx(0, 2, 1, in_ctx[0][2].dport, in_ctx[0][2].dctx, in_ctx[0][2].base, in_ctx[0][2].ts);
    write_in_ctx(0, 10, 1, 4 * instance_id, 10, 20, 1);
    write_in_ctx(0, 3, 0, in_ctx[0][3].dport, in_ctx[0][3].dctx, in_ctx[0][3].base, in_ctx[0][3].ts);
    write_eg_ctx(0, 1, 0, eg_ctx[0][1].base, eg_ctx[0][1].size);
    wait_rounds(1);
    write_eg_ctx(0, 1, 1, eg_ctx[0][1].base, eg_ctx[0][1].size);

    // Lost data cell, bad header check, type 3, count 103
    add_fault(F_DATA_TO_IDLE, -1, now_cycle(), 4 * instance_id, 4);
    add_fault(F_BIP, -1, now_cycle(), 4 * instance_id, 5);
    add_fault(F_TYPE3, -1, now_cycle(), 4 * instance_id, 6);
    add_fault(F_COUNT, -1, now_cycle(), 4 * instance_id, 7);
    add_fault(F_DATA_TO_IDLE, -1, now_cycle(), 4 * instance_id + 1, 8);
    wait_rounds(2);
    foreach (faults[i]) if (faults[i].done_cycle < 0) fail($sformatf("bench: fault %0d not applied", faults[i].kind));
    apb_expect(REG_HEADER_ERR, 3, "HEADER_ERR after three bad headers");
    if (ig_counts[0][8][MAX_COUNT] == 0 || ig_cells[0][8] != ig_counts[0][8][MAX_COUNT])
      fail($sformatf("context of 112 bytes a round: %0d of %0d cells of 112 bytes", ig_counts[0][8][MAX_COUNT], ig_cells[0][8]));
    if (ig_counts[0][9][MIN_COUNT] == 0) fail("ODU0 context at -20 ppm sent no cell of 104 bytes");

    // Page 0 is emptied so that the end of the run can park on it
    for (int e = 0; e < CAL_ENTRIES; e++) begin
      if (in_cal[0][0][e] >= 0) write_in_cal(0, 0, e, -1);
      if (eg_cal[0][0][e] >= 0) write_eg_cal(0, 0, e, -1);
    end
    end_of_run();
    apb_expect(port_addr(1, W_COUNTERS + C_EG_DROP_SPACE), 1, "port 1 EG_DROP_SPACE, one cell refused for space");
    apb_expect(port_addr(1, W_COUNTERS + C_EG_SEQ_GAP), 1, "port 1 EG_SEQ_GAP, one cell lost after it");
    if (eg_words[1][8] == 0) fail("no word of port 1 context 8 reached the mapper after its ring filled");
  endtask

  function automatic int eg_page_slot(int p, int ctx);
    for (int e = 0; e < CAL_ENTRIES; e++) if (eg_cal[p][0][e] == ctx) return e;
    return -1;
  endfunction

  // 9. REGISTERS
  // Field masks of the read-write tables
  localparam logic [31:0] MASK_IN_CTX = 32'h8F7F_7F7F;
  localparam logic [31:0] MASK_EG_CTX = 32'h81FF_01FF;
  localparam logic [31:0] MASK_CAL    = 32'h0000_00FF;

  // Every field bit takes both values across a table. An entry that
  // enables a context or a slot holds a legal ring or context number, so
  // that the design is never left with an impossible table.
  function automatic logic [31:0] pattern(int word, int i, logic [31:0] mask);
    logic [31:0] v = mix32((word + i) ^ 32'h5A5A_0000);
    if (i % 4 == 0) v = 32'hFFFF_FFFF;
    if (i % 4 == 1) v = 32'h5555_5555;
    if (i % 4 == 2) v = 32'hAAAA_AAAA;
    if (word == W_IN_CTX && v[31]) begin
      v[14:8] = 7'(i % 72);
      v[6:0]  = 7'(1 + i % 8);
    end
    if (word == W_EG_CTX && v[31]) begin
      v[24:16] = 9'((6 * i) % 480);
      v[8:0]   = 9'(6 * (1 + i % 4));
    end
    if (word >= W_IN_CAL0 && v[7]) v[6:0] = 7'(i % CONTEXTS);
    return v & mask;
  endfunction

  // Entries whose index has a single bit set or clear, and every ninth,
  // are written and then read back, entry i on port i mod 4, so that each
  // index bit takes both values in each partition's decode
  function automatic bit table_entry_picked(int i, int entries);
    int low = i;
    int high = entries - 1 - i;
    if (i < NPORT || i % 9 == 0 || i == entries - 1) return 1;
    if (low > 0 && (low & (low - 1)) == 0) return 1;
    if (high > 0 && (high & (high - 1)) == 0) return 1;
    return 0;
  endfunction

  task automatic check_table(int word, int entries, logic [31:0] mask);
    for (int i = 0; i < entries; i++)
      if (table_entry_picked(i, entries)) apb_write(port_addr(i % NPORT, word + i), pattern(word, i, 32'hFFFF_FFFF));
    for (int i = 0; i < entries; i++)
      if (table_entry_picked(i, entries))
        apb_expect(port_addr(i % NPORT, word + i), pattern(word, i, mask), $sformatf("port %0d word %03h", i % NPORT, word + i));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int unmapped [$];
    watchdog_us = 40;
    loop_connected = 0;
    reset_all();

    // Reset values of the top
    apb_expect(REG_SAR_ID, SAR_ID_VALUE, "SAR_ID");
    apb_expect(REG_PORT_ENABLE, 0, "PORT_ENABLE");
    apb_expect(REG_PORT_READY, 0, "PORT_READY");
    apb_expect(REG_INSTANCE, 0, "INSTANCE");
    apb_expect(REG_EGRESS_OFFSET, 32, "EGRESS_OFFSET");
    apb_expect(REG_ALIGN_STATUS, 0, "ALIGN_STATUS");
    for (int i = 0; i < T_NUM; i++) apb_expect(REG_MARKER_MISS + 16'(4 * i), 0, top_counter_name(i));
    apb_expect(REG_RX_FILTER, 'hF, "RX_FILTER");

    // Read-write top registers and their widths
    apb_write(REG_INSTANCE, 32'hFFFF_FFFF);
    apb_expect(REG_INSTANCE, 3, "INSTANCE all ones");
    apb_write(REG_INSTANCE, 32'h0000_0002);
    apb_expect(REG_INSTANCE, 2, "INSTANCE 2");
    apb_write_other(REG_INSTANCE, 32'h0000_0001);
    apb_expect(REG_INSTANCE, 2, "INSTANCE after a write to another slave");
    apb_write(REG_EGRESS_OFFSET, 32'hFFFF_FFFF);
    apb_expect(REG_EGRESS_OFFSET, 'h3FF, "EGRESS_OFFSET all ones");
    apb_write(REG_EGRESS_OFFSET, 32'h0000_0155);
    apb_expect(REG_EGRESS_OFFSET, 'h155, "EGRESS_OFFSET 155");
    apb_write(REG_EGRESS_OFFSET, 32'h0000_02AA);
    apb_expect(REG_EGRESS_OFFSET, 'h2AA, "EGRESS_OFFSET 2AA");
    apb_write(REG_RX_FILTER, 32'hFFFF_FFF5);
    apb_expect(REG_RX_FILTER, 'h5, "RX_FILTER 5");
    apb_write(REG_RX_FILTER, 32'h0000_000A);
    apb_expect(REG_RX_FILTER, 'hA, "RX_FILTER A");
    apb_write(REG_RX_FILTER, 32'h0000_000F);
    apb_write(REG_PORT_ENABLE, 32'hFFFF_FFF0);
    apb_expect(REG_PORT_ENABLE, 0, "PORT_ENABLE upper bits");

    // Byte address bits [1:0] are ignored
    apb_expect(16'h0003, SAR_ID_VALUE, "SAR_ID at 0003");
    apb_write(16'h000E, 1);
    apb_expect(16'h000C, 1, "INSTANCE written at 000E");

    // Read-only registers keep their value
    apb_write(REG_SAR_ID, 0);
    apb_expect(REG_SAR_ID, SAR_ID_VALUE, "SAR_ID after a write");
    apb_write(REG_CELLS_TX, 32'h1234);
    apb_expect(REG_CELLS_TX, 0, "CELLS_TX after a write");
    apb_write(REG_PORT_READY, 'hF);
    apb_expect(REG_PORT_READY, 0, "PORT_READY after a write");

    // Lock during the table checks
    loop_connected = 1;

    // Unmapped top addresses read 0 and keep nothing
    unmapped = '{'h0038, 'h003C, 'h0040, 'h0100, 'h0800, 'h0FFC, 'h5000, 'h8034, 'hFFFC};
    foreach (unmapped[i]) begin
      apb_write(16'(unmapped[i]), 32'hFFFF_FFFF);
      apb_expect(16'(unmapped[i]), 0, $sformatf("unmapped %04h", unmapped[i]));
    end

    // A window whose port is not ready ends with pslverr at once
    for (int p = 0; p < NPORT; p++) begin
      apb_read(port_addr(p, W_IN_CTX), value, 1);
      apb_write(port_addr(p, W_EG_CTX + 3), 32'h8000_0006, 1);
    end

    // Reset values of each partition, then every table entry
    enable_ports(4'hF);
    for (int p = 0; p < NPORT; p++) begin
      for (int i = 0; i < C_NUM; i++) apb_expect(port_addr(p, W_COUNTERS + i), 0, port_counter_name(i));
      apb_expect(port_addr(p, W_IN_CAL_CTRL), 0, "IN_CAL_CTRL");
      apb_expect(port_addr(p, W_EG_CAL_CTRL), 0, "EG_CAL_CTRL");
      for (int i = p; i < CONTEXTS; i += 13) begin
        apb_expect(port_addr(p, W_IN_CTX + i), 0, "IN_CTX reset");
        apb_expect(port_addr(p, W_EG_CTX + i), 0, "EG_CTX reset");
        apb_expect(port_addr(p, W_EG_STAT + i), 0, "EG_STAT reset");
        apb_expect(port_addr(p, W_IN_CAL1 + i), 0, "IN_CAL1 reset");
        apb_expect(port_addr(p, W_EG_CAL0 + i), 0, "EG_CAL0 reset");
      end
      // A ring written with its enable clear has nothing allocated
      apb_write(port_addr(p, W_EG_CTX + 11), 32'h00BB_0082);
      apb_expect(port_addr(p, W_EG_STAT + 11), 0, $sformatf("port %0d EG_STAT[11] of a context never enabled", p));
    end
    // Read-only words keep their value, while the tables are still empty
    for (int p = 0; p < NPORT; p++) begin
      apb_write(port_addr(p, W_COUNTERS + C_IN_WORDS), 32'h55);
      apb_expect(port_addr(p, W_COUNTERS + C_IN_WORDS), 0, "IN_WORDS after a write");
      apb_write(port_addr(p, W_EG_STAT + 1), 32'h55);
      apb_expect(port_addr(p, W_EG_STAT + 1), 0, "EG_STAT after a write");
    end
    check_table(W_IN_CTX, CONTEXTS, MASK_IN_CTX);
    check_table(W_EG_CTX, CONTEXTS, MASK_EG_CTX);
    check_table(W_IN_CAL0, CAL_ENTRIES, MASK_CAL);
    check_table(W_IN_CAL1, CAL_ENTRIES, MASK_CAL);
    check_table(W_EG_CAL0, CAL_ENTRIES, MASK_CAL);
    check_table(W_EG_CAL1, CAL_ENTRIES, MASK_CAL);

    // Unmapped words of each partition
    for (int p = 0; p < NPORT; p++) begin
      unmapped = '{CONTEXTS, 'h05F, 'h06D, 'h0EF, 'h0F8, 'h0FC, 'h200 + CONTEXTS, 'h27F, 'h280 + CONTEXTS,
                   'h2FF, 'h360, 'h37F, 'h3E0, 'h3FF};
      for (int i = p; i < unmapped.size(); i += 2) begin
        apb_write(port_addr(p, unmapped[i]), 32'hFFFF_FFFF);
        apb_expect(port_addr(p, unmapped[i]), 0, $sformatf("port %0d unmapped word %03h", p, unmapped[i]));
      end
      // Byte address bits [1:0] are ignored in a window too
      apb_expect(port_addr(p, W_IN_CAL0 + p) + 16'h3, pattern(W_IN_CAL0, p, MASK_CAL), "IN_CAL0 entry at byte 3");
    end

    // Calendar control: bit 0 as written, bit 8 follows at a round start
    for (int p = 0; p < NPORT; p++) begin
      apb_write(port_addr(p, W_IN_CAL_CTRL), 1);
      apb_write(port_addr(p, W_EG_CAL_CTRL), 1);
    end
    wait_cycles(ROUND_CYCLES + 64);
    for (int p = 0; p < NPORT; p++) begin
      apb_expect(port_addr(p, W_IN_CAL_CTRL), 32'h101, "IN_CAL_CTRL after a round");
      apb_expect(port_addr(p, W_EG_CAL_CTRL), 32'h101, "EG_CAL_CTRL after a round");
    end
    expect_align(1);
  endtask

  // CONGESTION COUNT PAST 8,192
  // The fabric fills every idle cell with a cell for egress port 0 context
  // 100, which is not enabled, until CONGESTION_DROP has passed 8,192 by
  // about 200. Of three pairs in a row the port requests two cells and drops
  // four. This takes about 25,000 cycles, so it runs while the rest of the
  // congestion run is written, before any other cell is for port 0.
  localparam int DROP_TARGET = 8400;
  localparam int DROP_CONTEXT = 100;

  logic [31:0] drops_before;
  logic [31:0] refused_before;
  logic [31:0] drops_after;
  int          drop_count_from;

  task automatic start_drop_count();
    apb_read(REG_CONGESTION_DROP, drops_before);
    apb_read(port_addr(0, W_COUNTERS + C_EG_DROP_DISABLED), refused_before);
    drop_count_from = now_cycle();
    admission_port = 0;
    fill_dctx = DROP_CONTEXT;
    fill_dport = 4 * instance_id;
  endtask

  // The APB is idle for most of the fill, which runs at the real pclk
  task automatic finish_drop_count();
    logic [31:0] value;
    real run_pclk_ns = 2.0 * pclk_half_ns;
    set_pclk_period(10.0);
    while (int'(drops_before) + admission_drops < DROP_TARGET) wait_cycles(100);
    fill_dport = -1;
    wait_cycles(200);
    set_pclk_period(run_pclk_ns);
    admission_port = -1;
    info($sformatf("%0d cells for egress port 0 in %0d cycles: %0d requested, %0d dropped",
                   admission_cells, now_cycle() - drop_count_from, admission_requests, admission_drops));
    if (admission_unjudged > 0) fail($sformatf("bench: %0d cells for egress port 0 met another doubt", admission_unjudged));

    // Exact counts of dropped cells and refused requests
    apb_read(REG_CONGESTION_DROP, drops_after);
    info($sformatf("CONGESTION_DROP %0d before the fill, %0d after", drops_before, drops_after));
    if (int'(drops_after) - int'(drops_before) != admission_drops)
      fail($sformatf("CONGESTION_DROP went from %0d to %0d over %0d cells for egress port 0, expected %0d more",
                     drops_before, drops_after, admission_cells, admission_drops));
    apb_read(port_addr(0, W_COUNTERS + C_EG_DROP_DISABLED), value);
    if (int'(value) - int'(refused_before) != admission_requests)
      fail($sformatf("port 0 EG_DROP_DISABLED went from %0d to %0d, expected %0d more",
                     refused_before, value, admission_requests));
  endtask

  // 10. CONGESTION AND THE BOUNDARY MERGE
  // The pairs for egress port 3 are provisioned first and send while the
  // rest is written and the congestion count is taken past 8,192.
  task automatic run_congestion();
    logic [31:0] value;
    int heavy_first [2] = '{8, 9};
    int pair_slot [6] = '{5, 27, 44, 50, 65, 87};
    watchdog_us = 60;
    reset_all();
    bring_up(4'hF);
    eg_congestion_window = 1;
    eg_congestion_ports[0] = 1;

    // Egress port 3 keeps the rule, but two cells of one context come 4, 8,
    // 12 and 16 cycles apart, the last pair with another cell between them
    // (E1 to E4). Each pair feeds a three-TS ring visited while the pairs
    // are written, so that partition reads meet the boundary merges.
    plan_context(2, 20, 1, 20, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 60);
    plan_context(0, 20, 1, 21, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 60);
    plan_context(0, 21, 1, 24, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 61);
    plan_context(1, 20, 1, 25, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 61);
    plan_context(1, 21, 1, 28, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 62);
    plan_context(2, 21, 1, 29, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 62);
    plan_context(0, 22, 1, 32, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 63);
    plan_context(0, 23, 1, 34, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 63);
    for (int i = 0; i < 4; i++) provision_shared_egress(3, 60 + i, 3, 18 + 4 * i, 30);
    plan_context(1, 22, 1, 33, 1, TS_GBPS, 0.0, 4 * instance_id + 3, 50);
    provision_egress(1, 22);
    for (int p = 0; p < 3; p++)
      for (int c = 20; c < 24; c++)
        if (plan_ts[p][c] > 0 && !plan_done[p][c]) begin
          provision_ingress(p, c);
          plan_done[p][c] = 1;
        end
    start_traffic(0);
    start_drop_count();

    // Each port sends to egress port 0 in slots 70 to 81: four cells a
    // slot period, so egress port 0's visits can't keep the 40 to 50 slots
    for (int p = 0; p < NPORT; p++)
      for (int c = 0; c < 12; c++)
        plan_context(p, c, 1, 70 + c, 1, TS_GBPS, 0.0, 4 * instance_id + 0, 12 * p + c, 45, 0);
    // Port 1: a context of four evenly spaced TS whose cells meet the
    // visits of port 1's other contexts at the bank pair
    plan_context(1, 40, 4, 15, 1, 4 * TS_GBPS, 0.0, 4 * instance_id + 1, 40);
    plan_slot_at(1, 40, 1, 37);
    plan_slot_at(1, 40, 2, 60);
    plan_slot_at(1, 40, 3, 82);
    for (int c = 0; c < 3; c++) begin
      plan_loop(1, 50 + c, 12 + c, TS_GBPS, 0.0);
      plan_egress_slots(1, 50 + c, 59 + c, 0);
    end
    for (int c = 0; c < 2; c++) begin
      plan_loop(1, 53 + c, 58 + c, TS_GBPS, 0.0);
      plan_egress_slots(1, 53 + c, 15 + c, 0);
    end
    for (int c = 0; c < 4; c++) plan_loop(2, 50 + c, 40 + c, TS_GBPS, 0.0);
    // Egress port 1: six more pairs four cycles apart (E1), while two
    // six-TS contexts from port 3 keep port 1's reader walking, so that a
    // partition read can hold the first cell's last word in its write queue
    // until the second cell's first word comes
    foreach (pair_slot[i]) begin
      plan_context(2, 24 + i, 1, pair_slot[i], 1, TS_GBPS, 0.0, 4 * instance_id + 1, 56 + i);
      plan_context(0, 24 + i, 1, pair_slot[i] + 1, 1, TS_GBPS, 0.0, 4 * instance_id + 1, 56 + i);
      plan_done[2][24 + i] = 1;
      plan_done[0][24 + i] = 1;
    end
    foreach (heavy_first[i])
      plan_context(3, 30 + i, 6, heavy_first[i], 15, 6 * TS_GBPS, 0.0, 4 * instance_id + 1, 30 + i, 8, 0);
    provision();
    foreach (pair_slot[i]) begin
      int e = 0;
      while (e + 60 < MARKER_SLOT && (eg_cal[1][0][e] >= 0 || eg_cal[1][0][e + 30] >= 0 || eg_cal[1][0][e + 60] >= 0)) e++;
      if (e + 60 >= MARKER_SLOT) fail("bench: no free egress slots for a pair's ring");
      provision_shared_egress(1, 56 + i, 3, e, 30);
      provision_ingress(2, 24 + i);
      provision_ingress(0, 24 + i);
    end
    finish_drop_count();
    start_traffic(0);

    wait_rounds(3);
    apb_read(REG_CONGESTION_DROP, value);
    if (value == drops_after) fail("CONGESTION_DROP did not count with four cells a slot period for egress port 0");
    require_zero(1, C_EG_DROP_SPACE);
    require_zero(2, C_EG_DROP_SPACE);
    require_zero(3, C_EG_DROP_SPACE);
    for (int c = 60; c < 64; c++)
      if (eg_words[3][c] == 0) fail($sformatf("no word of port 3 context %0d reached the mapper", c));
    end_of_run();
  endtask

  // ONE SRAM FOR A WHOLE PASS
  // One-TS contexts in blocks 0, 3, ..., 78, fed in step: word p of every
  // ring lies in SRAM p mod 3, so each pass of 27 words at line rate goes
  // to one SRAM's write queue. Every word must still reach its ring.
  localparam int SAME_SRAM_CONTEXTS = 27;

  task automatic provision_same_sram(int p);
    for (int c = 0; c < SAME_SRAM_CONTEXTS; c++) plan_loop(p, c, 3 * c, TS_GBPS, 0.0);
    for (int c = 0; c < SAME_SRAM_CONTEXTS; c++) provision_egress(p, c);
    for (int c = 0; c < SAME_SRAM_CONTEXTS; c++) begin
      next_block[p] = 3 * c;
      provision_ingress(p, c);
      plan_done[p][c] = 1;
    end
    start_traffic(1);
    info($sformatf("port %0d: %0d contexts in blocks equal modulo 3 send in step", p, SAME_SRAM_CONTEXTS));
  endtask

  // ROW POSITIONS IN A STAIRCASE
  // One-TS contexts in slots and blocks 0 to 62 send in context order in
  // every sweep of the demapper. Context c starts 2 - c mod 3 words after
  // the first, so each stands one word further into its ring row than the
  // one before it, and the placement sends runs of three words to each SRAM
  // in turn. The cells go to another instance and are filtered there, so no
  // egress table is written.
  localparam int STAIRCASE_CONTEXTS = 63;   // not 3 mod 9, so the runs slip at the sweep's seam

  task automatic provision_staircase(int p);
    int dport = 4 * ((instance_id + 1) % 4) + p;
    for (int c = 0; c < STAIRCASE_CONTEXTS; c++) plan_context(p, c, 1, c, 1, TS_GBPS, 0.0, dport, c);
    provision();
  endtask

  // Start offsets in whole word periods; the small step keeps the sweep in
  // context order
  task automatic start_staircase(int p);
    for (int c = 0; c < STAIRCASE_CONTEXTS; c++) begin
      client_rate[p][c]  = words_per_ns(plan_gbps[p][c], plan_ppm[p][c]);
      client_phase[p][c] = (2 - c % 3) / client_rate[p][c] + 0.002 * c;
    end
    clients_changed[p] = 1;
    info($sformatf("port %0d: %0d contexts start one word apart in their ring rows", p, STAIRCASE_CONTEXTS));
  endtask

  // 11. LATE CELL, WAITING START, ONE SRAM FOR A WHOLE PASS, STAIRCASE
  task automatic run_late_and_wait();
    int slot = 30;
    int visit;
    int enable_at;
    int traffic_start;
    watchdog_us = 60;
    reset_all();
    bring_up(4'hF);
    // Port 2: egress visits at the earliest the rule allows, and a context
    // of two TS visited one slot after its other cell arrives
    for (int c = 0; c < 4; c++) plan_context(2, c, 1, 5 + 20 * c, 1, TS_GBPS, 20.0, 4 * instance_id + 2, c, 40);
    plan_context(2, 8, 2, 12, 45, 2 * TS_GBPS, 0.0, 4 * instance_id + 2, 8, 46);
    // Port 3: context 5 waits for its enable while its client sends
    for (int c = 0; c < 3; c++) plan_loop(3, c, 50 + c, TS_GBPS, 0.0);
    provision();
    plan_loop(3, 5, slot, TS_GBPS, 0.0);
    plan_done[3][5] = 1;
    provision_egress(3, 5);
    write_in_cal(3, 0, slot, 5);
    start_traffic(0);
    traffic_start = now_cycle();
    // Ports 0 and 1 are written while the others settle
    provision_same_sram(0);
    provision_staircase(1);
    start_staircase(1);
    wait_cycles(traffic_start + 2 * ROUND_CYCLES - now_cycle());

    // The fabric delay grows by the 16 cycles the switch allows
    loop_delay = '{loop_delay[0] + 16, loop_delay[1] + 16};
    info("plane delay stepped by 16 cycles");

    // Enable context 5 about five words before a visit of its slot, so that
    // the visit finds 48 to 112 bytes
    visit = round_start_cycle + 4 + 8 * slot;
    while (visit - now_cycle() < 1200) visit += ROUND_CYCLES;
    enable_at = visit - 560 - 70;
    wait_cycles(enable_at - now_cycle());
    write_in_ctx(3, 5, 1, 4 * instance_id + 3, 5, 10, 1);
    wait_rounds(3);
    if (ig_cells[3][5] == 0) fail("context 5 of port 3 did not start");
    else if (first_visit_idle[3][5] != 1)
      fail($sformatf("bench: context 5 of port 3 had %0d visits without a cell before its start, expected 1", first_visit_idle[3][5]));
    wait_rounds(1);
    require_zero(2, C_EG_DROP_SPACE);
    require_zero(3, C_IN_DROP_RING);
    require_zero(0, C_IN_DROP_RING);
    require_zero(1, C_IN_DROP_RING);
    require_zero(1, C_IN_DROP_RX);
    end_of_run();
  endtask

  // 12. CONTROL OUTPUTS AFTER RESET
  // Short, for the four-state simulator as well. The aligner locks while
  // prst_n is still low, so the egress round follows the reset value of
  // EGRESS_OFFSET.
  task automatic run_xcheck();
    watchdog_us = 20;
    reset_all(1);
    repeat (10) @(posedge pclk);
    xcheck_on = 1;
    bring_up(4'h1);
    plan_loop(0, 0, 3, TS_GBPS, 0.0);
    provision();
    start_traffic(0);
    wait_rounds(3);
    if (eg_words[0][0] == 0) fail("no word reached the mapper");
    end_of_run();
  endtask

  // 13. RATES MIXED ON ONE PORT
  // Port 0 alone carries 64 one-TS contexts in loopback, each a smooth
  // client at its own rate from 104.5 to 111.5 bytes a round, all enabled
  // together. Every word must reach its ring, far from a full ring.
  function automatic real bytes_per_round_gbps(real bytes);
    return bytes * 8.0 / (ROUND_CYCLES * fab_period_ns);
  endfunction

  int rate_mix_rounds = 30;

  task automatic run_rate_mix();
    void'($value$plusargs("rounds=%d", rate_mix_rounds));
    watchdog_us = 20 + rate_mix_rounds;
    reset_all();
    bring_up(4'h1);
    for (int c = 0; c < CONTEXTS; c++)
      plan_loop(0, c, c * (ROUND_SLOTS - 1) / CONTEXTS, bytes_per_round_gbps(104.5 + 7.0 * c / (CONTEXTS - 1)), 0.0);
    provision();
    start_traffic(0);
    for (int r = 1; r <= rate_mix_rounds && errors == 0; r++) begin
      wait_rounds(1);
      require_zero(0, C_IN_DROP_RING);
      if (errors > 0) info($sformatf("word dropped in round %0d of the traffic", r));
    end
    // A round more shows the cell that lacks the word
    if (errors > 0) wait_rounds(1);
    end_of_run();
  endtask

  // 14. SIZES MIXED ON ONE PORT
  // Port 0 carries 40 contexts of one to three TS in loopback, 80 TS in
  // all, first every TS at the full TS rate and then each context at its
  // own rate from 104.5 to 111.5 bytes a round per TS. The slots s mod 15
  // of one class hold either two three-TS contexts, three two-TS contexts
  // or three one-TS ones, so sizes alternate slot by slot. Class 14 loses
  // slot 89 to the marker and holds a three-TS context and two one-TS ones.
  function automatic int size_mix_ts(int slot);
    int r = slot % 15;
    int j = slot / 15;
    if (r == 14) return (j == 0) ? 3 : (j == 1 || j == 3) ? 1 : 0;
    if (r % 3 == 0) return (j < 2) ? 3 : 0;
    if (r == 2 || r == 5 || r == 8) return (j < 3) ? 1 : 0;
    return (j < 3) ? 2 : 0;
  endfunction

  int size_mix_rounds = 20;
  int size_mix_mixed_rounds = 30;

  // Every word must reach its ring, so IN_DROP_RING and IN_DROP_RX stay 0
  task automatic size_mix_phase(string name, int rounds);
    for (int r = 1; r <= rounds && errors == 0; r++) begin
      wait_rounds(1);
      require_zero(0, C_IN_DROP_RING);
      require_zero(0, C_IN_DROP_RX);
      if (errors > 0) info($sformatf("word dropped in round %0d of the %s phase", r, name));
    end
    if (errors == 0) info($sformatf("%s: %0d rounds without a dropped word", name, rounds));
  endtask

  task automatic run_size_mix();
    int contexts = 0;
    int ts = 0;
    void'($value$plusargs("rounds=%d", size_mix_rounds));
    void'($value$plusargs("mixed_rounds=%d", size_mix_mixed_rounds));
    watchdog_us = 20 + int'((size_mix_rounds + size_mix_mixed_rounds) * ROUND_CYCLES * fab_period_ns / 1000.0);
    reset_all();
    bring_up(4'h1);

    // Egress slots are the ingress slots moved on by 15 slots, or 45 for
    // one TS, which stays inside each class, so no two egress slots meet.
    // That is 18 and 48 slots after an arrival.
    for (int s = 0; s < MARKER_SLOT; s++) begin
      int k = size_mix_ts(s);
      if (k == 0) continue;
      plan_context(0, contexts, k, s, ROUND_SLOTS / k, k * TS_GBPS, 0.0, 4 * instance_id, contexts);
      plan_egress_slots(0, contexts, (s + ((k == 1) ? 45 : 15)) % ROUND_SLOTS, ROUND_SLOTS / k);
      contexts++;
      ts += k;
    end
    info($sformatf("port 0: %0d contexts of one to three TS, %0d TS", contexts, ts));
    provision();
    start_traffic(0);
    size_mix_phase("full TS rate", size_mix_rounds);

    if (errors == 0) begin
      for (int c = 0; c < contexts; c++) begin
        plan_gbps[0][c] = plan_ts[0][c] * bytes_per_round_gbps(104.5 + 7.0 * c / (contexts - 1));
        client_rate[0][c] = words_per_ns(plan_gbps[0][c], 0.0);
      end
      clients_changed[0] = 1;
      size_mix_phase("mixed rate", size_mix_mixed_rounds);
    end
    // A round more shows the cell that lacks the word
    if (errors > 0) wait_rounds(1);
    end_of_run();
  endtask

  // LISTED MISS
  // A run that fails on the design as it stands, kept apart from the
  // bench's runs.

  // 15. LATE WORDS
  // One ODU0 context a port, each word due at its even time give or take up
  // to 55 cycles, which keeps the demapper's limits. Once a context has
  // started, every word must reach its cell.
  int late_words_rounds = 60;

  task automatic run_late_words();
    logic [31:0] discarded [NPORT];
    void'($value$plusargs("rounds=%d", late_words_rounds));
    watchdog_us = 20 + late_words_rounds;
    reset_all();
    bring_up(4'hF);
    for (int p = 0; p < NPORT; p++) begin
      plan_loop(p, 10, 20 + 17 * p, ODU0_GBPS, 0.0);
      client_jitter_ns[p][10] = 55.0 * fab_period_ns;
    end
    provision();
    start_traffic(0);
    for (int p = 0; p < NPORT; p++) while (ig_cells[p][10] == 0) wait_cycles(8);
    for (int p = 0; p < NPORT; p++) apb_read(port_addr(p, W_COUNTERS + C_IN_DISCARD_WAIT), discarded[p]);
    streams_whole = 1;
    for (int r = 1; r <= late_words_rounds && errors == 0; r++) begin
      wait_rounds(1);
      if (errors > 0) info($sformatf("stream broken in round %0d after the first cells", r));
    end
    for (int p = 0; p < NPORT; p++) begin
      apb_expect(port_addr(p, W_COUNTERS + C_IN_DISCARD_WAIT), discarded[p], $sformatf("port %0d IN_DISCARD_WAIT after the first cell", p));
      require_zero(p, C_IN_DROP_RING);
    end
    end_of_run();
  endtask

  // 16. ONE SRAM IN A BUNCH
  // A demapper that times its words against the placement rule of the
  // plan's ring writes, within the burst rule: 62 one-TS contexts whose
  // rows all put their second word into SRAM X, which every context sends
  // in one bunch, and two eight-TS contexts that fill the time that the
  // burst rule leaves before the other words. Software rewrites the
  // inactive ingress calendar page at the real pclk meanwhile. No word
  // may be lost.
  localparam int BUNCHED = 62;
  localparam int X       = 0;
  localparam int FILLERS = 40;

  int bunch_periods = 150;
  int bunch_port = 0;      // +bunch_port=N moves the run to port N
  int bunch_pos    [NCTX];
  int bunch_turn   [NCTX][24];
  int bunch_ts     [NCTX];
  int bunch_newest = 2;
  bit bunch_rewrite = 1;
  bit bunch_apb_on = 0;
  int filler_slots [2][8] = '{'{0, 11, 22, 33, 45, 56, 67, 78}, '{5, 16, 27, 38, 50, 61, 72, 83}};

  // SRAM of the next word of context c by the placement rule, for row
  // starts whose row holds no unread word
  function automatic int bunch_place(int c);
    int row = bunch_pos[c] / 3;
    int i = bunch_pos[c] % 3;
    int sram;
    if (i == 0) begin
      sram = (bunch_newest + 1) % 3;
      bunch_turn[c][row] = sram;
    end else begin
      sram = (bunch_turn[c][row] + i) % 3;
    end
    bunch_newest = sram;
    bunch_pos[c] = (bunch_pos[c] + 1) % (9 * bunch_ts[c]);
    return sram;
  endfunction

  // Provisioning and the row layout, after which the fillers start again
  // from an empty ring
  task automatic bunch_setup();
    bit filler_slot [ROUND_SLOTS];
    int slot = 0;
    int t;
    void'($value$plusargs("bunch_port=%d", bunch_port));
    reset_all();
    bring_up(1 << bunch_port);

    // Bunched contexts on the slots that the fillers leave
    for (int f = 0; f < 2; f++)
      for (int j = 0; j < 8; j++) filler_slot[filler_slots[f][j]] = 1;
    for (int c = 0; c < BUNCHED; c++) begin
      while (filler_slot[slot]) slot++;
      plan_context(bunch_port, c, 1, slot, 1, 0.0, 0.0, 4 * instance_id + bunch_port, c);
      bunch_ts[c] = 1;
      slot++;
    end
    for (int f = 0; f < 2; f++) begin
      plan_context(bunch_port, BUNCHED + f, 8, filler_slots[f][0], 11, 0.0, 0.0, 4 * instance_id + bunch_port,
                   BUNCHED + f);
      for (int j = 0; j < 8; j++) plan_slot_at(bunch_port, BUNCHED + f, j, filler_slots[f][j]);
      bunch_ts[BUNCHED + f] = 8;
    end
    provision();

    // The fillers wait without slots while the rows are laid out, so that
    // no visit holds the turn of their row starts
    for (int f = 0; f < 2; f++)
      for (int j = 0; j < 8; j++) write_in_cal(bunch_port, 0, filler_slots[f][j], -1);
    traffic_on = 1;
    scripted_on[bunch_port] = 1;
    wait_cycles(200);

    // ROW LAYOUT
    // Rows 0 and 1 of each bunched context start right after a word in
    // SRAM X + 1, so their second words lie in X. The contexts stop before
    // the second word of row 1.
    t = now_cycle();
    forever begin
      int pick = -1;
      bit done = 1;
      for (int c = 0; c < BUNCHED; c++) if (bunch_pos[c] != 4) done = 0;
      if (done) break;
      if (bunch_newest == (X + 1) % 3)
        for (int c = 0; c < BUNCHED && pick < 0; c++) if (bunch_pos[c] == 0 || bunch_pos[c] == 3) pick = c;
      for (int c = 0; c < BUNCHED && pick < 0; c++) if (bunch_pos[c] == 2 || bunch_pos[c] == 1) pick = c;
      if (pick < 0) pick = BUNCHED + (t % 2);
      void'(bunch_place(pick));
      scripted_q[bunch_port].push_back('{cycle: t, ctx: pick});
      t += (pick >= BUNCHED) ? 12 : 3;
    end
    for (int c = 0; c < BUNCHED; c++)
      if (bunch_turn[c][0] != (X + 2) % 3 || bunch_turn[c][1] != (X + 2) % 3)
        fail($sformatf("bench: rows of context %0d start in SRAMs %0d and %0d", c, bunch_turn[c][0], bunch_turn[c][1]));
    while (scripted_q[bunch_port].size() > 0) wait_cycles(8);

    // The fillers start again from an empty ring, with their slots. While
    // waiting they kept their newest 64 words and discarded the others.
    for (int f = 0; f < 2; f++) begin
      int c = BUNCHED + f;
      if (sent[bunch_port][c] > 64) expect_port(bunch_port, C_IN_DISCARD_WAIT, sent[bunch_port][c] - 64, sent[bunch_port][c] - 64);
      write_in_ctx(bunch_port, c, 0, in_ctx[bunch_port][c].dport, in_ctx[bunch_port][c].dctx,
                   in_ctx[bunch_port][c].base, 8);
      for (int j = 0; j < 8; j++) write_in_cal(bunch_port, 0, filler_slots[f][j], c);
      wait_cycles(200);
      write_in_ctx(bunch_port, c, 1, in_ctx[bunch_port][c].dport, in_ctx[bunch_port][c].dctx,
                   in_ctx[bunch_port][c].base, 8);
    end
    wait_cycles(1500);
  endtask

  task automatic run_sram_bunch();
    localparam int PERIOD = 312;
    int t;
    void'($value$plusargs("periods=%d", bunch_periods));
    watchdog_us = 40 + int'(bunch_periods * PERIOD * fab_period_ns / 1000.0);
    bunch_setup();

    // BUNCHES
    // Each period: the word in X of every bunched context, the fillers, then
    // the next two words of each bunched context, the second a row start
    // right after the first, which lies in X + 1. The burst rule needs the
    // fillers' gap between a context's word in X and its next two.
    set_pclk_period(10.0);
    bunch_apb_on = bunch_rewrite && !$test$plusargs("no_rewrite");
    fork
      while (bunch_apb_on)
        for (int e = 0; e < MARKER_SLOT && bunch_apb_on; e++) write_in_cal(bunch_port, 1, e, in_cal[bunch_port][0][e]);
    join_none
    t = now_cycle();
    for (int k = 0; k < bunch_periods; k++) begin
      for (int c = 0; c < BUNCHED; c++) begin
        if (bunch_place(c) != X) fail($sformatf("bench: bunched word of context %0d off SRAM %0d", c, X));
        scripted_q[bunch_port].push_back('{cycle: t, ctx: c});
      end
      for (int g = 0; g < FILLERS; g++) scripted_q[bunch_port].push_back('{cycle: t, ctx: BUNCHED + (g % 2)});
      for (int c = 0; c < BUNCHED; c++) begin
        void'(bunch_place(c));
        void'(bunch_place(c));
        scripted_q[bunch_port].push_back('{cycle: t, ctx: c});
        scripted_q[bunch_port].push_back('{cycle: t, ctx: c});
      end
      t += PERIOD;
    end
    while (scripted_q[bunch_port].size() > 0 && errors == 0) wait_cycles(64);
    bunch_apb_on = 0;
    wait_rounds(2);
    for (int e = 0; e < MARKER_SLOT; e++) write_in_cal(bunch_port, 1, e, -1);
    require_zero(bunch_port, C_IN_DROP_RX);
    end_of_run();
  endtask

  // 17. WRITE QUEUE AT ITS HOLD
  // The bunches of sram_bunch for six periods, with the calendar left
  // alone. Words for SRAM X wait in the write pool, and no word may be lost.
  task automatic run_queue_hold();
    bunch_rewrite = 0;
    bunch_periods = 6;
    run_sram_bunch();
  endtask

  // 18. LATE COUNT
  // The rows of sram_bunch, with one bunched context, the victim, left out
  // of the bunches and sent on a schedule of its own. The victim's newest
  // word of round 1 follows a bunch's words in X and waits behind them for
  // its SRAM. It must still count at visit 1, since it reaches the pins
  // 'lead' cycles before the cell. A partition that counted it only once
  // written sends 104 bytes at visit 1 and keeps two words, a round of 7
  // words keeps them, and a round of 8 words, which keeps 7n + 1 in every
  // window, then finds the ring full.
  int late_count_lead = 37;

  typedef struct {
    int cycle;
    int ctx;
    bit in_x;   // lies in X by the placement rule
  } planned_word_t;

  planned_word_t late_count_q [$];

  // Cycle of the k-th of a row of words from cycle t, one a demapper cycle
  function automatic int demap_cycle(int t, int k);
    return t + int'($floor(k * RX_PERIOD / fab_period_ns));
  endfunction

  // One period of sram_bunch from cycle t without the victim. Its late
  // word follows the words in X. Fewer filler words than in sram_bunch
  // leave the bunched contexts room in the burst rule for victim words
  // among theirs.
  localparam int LATE_COUNT_FILLERS = 34;

  function automatic void late_count_period(int t, int victim, bit late);
    int k = 0;
    for (int c = 0; c < BUNCHED; c++) begin
      if (c == victim) continue;
      late_count_q.push_back('{cycle: demap_cycle(t, k), ctx: c, in_x: 1});
      k++;
    end
    if (late) begin
      late_count_q.push_back('{cycle: demap_cycle(t, k), ctx: victim, in_x: 1});
      k++;
    end
    for (int g = 0; g < LATE_COUNT_FILLERS; g++) begin
      late_count_q.push_back('{cycle: demap_cycle(t, k), ctx: BUNCHED + (g % 2), in_x: 0});
      k++;
    end
    for (int c = 0; c < BUNCHED; c++)
      for (int n = 0; n < 2 && c != victim; n++) begin
        late_count_q.push_back('{cycle: demap_cycle(t, k), ctx: c, in_x: 0});
        k++;
      end
  endfunction

  // Victim words in a row from cycle t, between two contexts' words
  function automatic void late_count_insert(int t, int victim, int words);
    int i = 0;
    while (i < late_count_q.size() && (late_count_q[i].cycle <= t || (i > 0 && late_count_q[i].ctx == late_count_q[i - 1].ctx)))
      i++;
    for (int n = 0; n < words; n++) late_count_q.insert(i + n, '{cycle: t, ctx: victim, in_x: 0});
  endfunction

  task automatic run_late_count();
    localparam int PERIOD = 312;
    int victim = BUNCHED - 1;
    int waiting_visit;
    int visit [5];
    int bunch;
    int seen [MAX_COUNT + 1];
    void'($value$plusargs("lead=%d", late_count_lead));
    watchdog_us = 40;
    bunch_setup();

    // VISITS
    // The victim starts at visit 0; the visit before finds 7 words
    waiting_visit = round_start_cycle + 8 * plan_slot[0][victim][0];
    while (waiting_visit - 400 < now_cycle()) waiting_visit += ROUND_CYCLES;
    for (int j = 0; j < 5; j++) visit[j] = waiting_visit + (j + 1) * ROUND_CYCLES;

    // BUNCHES
    // Periods of sram_bunch, placed so that the late word of round 1
    // reaches the pins 'lead' cycles before the cell of visit 1
    bunch = visit[1] - late_count_lead - demap_cycle(0, BUNCHED - 1);
    for (int t = bunch - PERIOD * ((bunch - now_cycle() - 50) / PERIOD); t < visit[4]; t += PERIOD)
      late_count_period(t, victim, t == bunch);

    // VICTIM
    // Its ring holds words 0 to 3 from the layout, so the late word is the
    // second word of a row. Row starts come right after the word before
    // them, which keeps the rows' turn.
    late_count_insert(waiting_visit - 330, victim, 1);
    late_count_insert(waiting_visit - 230, victim, 2);
    late_count_insert(waiting_visit + 100, victim, 1);
    late_count_insert(waiting_visit + 400, victim, 2);

    // Rounds 1 and 2: 7 words each, the last of round 1 late
    late_count_insert(visit[0] + 60, victim, 1);
    late_count_insert(visit[0] + 200, victim, 2);
    late_count_insert(visit[0] + 350, victim, 1);
    late_count_insert(visit[0] + 500, victim, 2);
    late_count_insert(visit[1] + 90, victim, 2);
    late_count_insert(visit[1] + 230, victim, 1);
    late_count_insert(visit[1] + 420, victim, 2);
    late_count_insert(visit[1] + 560, victim, 2);

    // Round 3: 7 words here and one more
    late_count_insert(visit[2] + 110, victim, 1);
    late_count_insert(visit[2] + 180, victim, 1);
    late_count_insert(visit[2] + 260, victim, 1);
    late_count_insert(visit[2] + 440, victim, 1);
    late_count_insert(visit[2] + 500, victim, 1);
    late_count_insert(visit[2] + 580, victim, 1);
    late_count_insert(visit[2] + 650, victim, 1);

    // Round 4: 5 words, enough for a cell
    late_count_insert(visit[3] + 130, victim, 1);
    late_count_insert(visit[3] + 220, victim, 1);
    late_count_insert(visit[3] + 310, victim, 1);
    late_count_insert(visit[3] + 470, victim, 1);
    late_count_insert(visit[3] + 540, victim, 1);

    foreach (late_count_q[i]) begin
      int c = late_count_q[i].ctx;
      if (c < BUNCHED && bunch_place(c) != X && late_count_q[i].in_x)
        fail($sformatf("bench: word of context %0d off SRAM %0d", c, X));
      scripted_q[0].push_back('{cycle: late_count_q[i].cycle, ctx: c});
    end

    // The eighth word of round 3 reaches the pins 1456 cycles after the
    // late word, word 16 of the stream
    fork
      begin
        int t;
        int i = 0;
        while (sent[0][victim] < 17) wait_cycles(1);
        t = sent_cycle[0][victim][16] + 2 * ROUND_CYCLES + 16;
        while (i < scripted_q[0].size() && (scripted_q[0][i].cycle <= t || (i > 0 && scripted_q[0][i].ctx == scripted_q[0][i - 1].ctx)))
          i++;
        scripted_q[0].insert(i, '{cycle: t, ctx: victim});
      end
    join_none

    // VICTIM CELLS
    for (int j = 0; j < 5; j++) begin
      int count = 0;
      int newest;
      wait_cycles(visit[j] + 24 - now_cycle());
      for (int n = MIN_COUNT; n <= MAX_COUNT; n++) if (ig_counts[0][victim][n] != seen[n]) count = n;
      seen = ig_counts[0][victim];
      newest = sent_cycle[0][victim][sent_by(0, victim, visit[j]) - 1];
      info($sformatf("victim visit %0d: %s, %0d bytes kept, newest word at the pins %0d cycles before the cell",
                     j, (count > 0) ? $sformatf("cell of %0d bytes", count) : "no cell that continues the stream",
                     16 * sent_by(0, victim, visit[j]) - ig_offset[0][victim], visit[j] - newest));
    end
    info($sformatf("eighth word of round 3 at the pins %0d cycles after the late word, %0d cycles before the cell of visit 3",
                   sent_cycle[0][victim][31] - sent_cycle[0][victim][16], visit[3] - sent_cycle[0][victim][31]));
    while (scripted_q[0].size() > 0) wait_cycles(64);
    require_zero(0, C_IN_DROP_RING);
    require_zero(0, C_IN_DROP_RX);
    end_of_run();
  endtask

  // 19. POOL READ
  // The rows of sram_bunch, fed in periods of 342 cycles: the next word of
  // every bunched context in a bunch for SRAM X, then a bunch for X + 1 and
  // one of row starts for X + 2, then filler words. A context whose cell
  // follows a bunch takes a turn there when its fill allows. Its word in
  // the bunch comes among the last ones as the newest word of the visit,
  // which finds 104 to 119 bytes, or its next word follows at once and the
  // visit finds 136 bytes or starts the context. Either way the cell reads
  // into the word, which can still wait behind the bunch in the write pool.
  //
  // The driver sends at most one word per rx_clk cycle, and each word, the
  // fillers' included, is placed only where it keeps the burst rule for n
  // up to 4 with 18 cycles in place of 16, which leaves 2 cycles for the
  // driver's lag. The bunched contexts send 6.3 words a round, so the
  // longer windows keep the rule too, and the run checks every window at
  // its end. Contexts that run short underrun and start again.
  //
  // The newest word of a turn is due at the pins 22 cycles before the
  // cell, 27 for the first turn of a bunch. A visit must count every word
  // at the pins 25 or more cycles before its cell, however long the word
  // waits for its SRAM.
  localparam int POOL_READ_PERIOD      = 342;
  localparam int POOL_READ_FILLERS     = 56;
  localparam int POOL_READ_FROM        = 30;   // first place of a turn in its bunch
  localparam int POOL_READ_AHEAD       = 22;
  localparam int POOL_READ_FIRST_AHEAD = 27;
  localparam int POOL_READ_SURE_AHEAD  = 25;

  int pool_read_periods = 24;

  typedef struct {
    int ctx;
    int visit;
    int word;    // the turn's word in the bunch's SRAM
    int words;   // 1, or 2 with the next word
  } pool_read_t;

  int pool_read_words [NCTX];         // stream words planned
  int pool_read_cycles [NCTX][$];     // and the cycles of the last ones
  int pool_read_turns;
  int pool_read_counted;
  int pool_read_sure_turns;
  int pool_read_ahead_lo = 1 << 30;
  int pool_read_ahead_hi;
  bit pool_read_contexts [int];

  // SRAM of the next word of a bunched context: 0 for X, 1 for X + 1, 2 for
  // the row start in X + 2
  function automatic int pool_read_sram(int c);
    return (pool_read_words[c] + 2) % 3;
  endfunction

  // The visit of context c after place POOL_READ_FROM of a bunch from cycle
  // t, and the last place whose word reaches the pins 'ahead' cycles before
  // its cell
  function automatic int pool_read_visit(int c, int t, int ahead, output int place);
    int v = round_start_cycle + 8 * plan_slot[bunch_port][c][0];
    while (v - ahead < demap_cycle(t, POOL_READ_FROM)) v += ROUND_CYCLES;
    place = POOL_READ_FROM;
    while (demap_cycle(t, place + 1) <= v - ahead) place++;
    return v;
  endfunction

  // A word of context c at cycle t, after 'more' words of it placed just
  // before, keeps the burst rule with the words planned before them
  function automatic bit pool_read_rule(int c, int t, int more = 0);
    for (int n = 1; n <= 4; n++) begin
      int words = more;
      for (int i = 0; i < pool_read_cycles[c].size(); i++)
        if (pool_read_cycles[c][i] > t - n * ROUND_CYCLES - 18) words++;
      if (words >= in_ctx[bunch_port][c].ts * (7 * n + 1)) return 0;
    end
    return 1;
  endfunction

  function automatic void pool_read_send(int c, int t);
    scripted_q[bunch_port].push_back('{cycle: t, ctx: c});
    pool_read_words[c]++;
    pool_read_cycles[c].push_back(t);
    if (pool_read_cycles[c].size() > 32 * in_ctx[bunch_port][c].ts) void'(pool_read_cycles[c].pop_front());
  endfunction

  // The cell of a turn must end in its word in the bunch if the visit had
  // to count the newest word of the turn
  task automatic pool_read_check(pool_read_t turn);
    int c = turn.ctx;
    int ahead;
    int ends;
    wait_cycles(turn.visit + 16 - now_cycle());
    ahead = turn.visit - sent_cycle[bunch_port][c][turn.word + turn.words - 1];
    ends = ig_offset[bunch_port][c];
    pool_read_turns++;
    pool_read_contexts[c] = 1;
    pool_read_ahead_lo = min_int(pool_read_ahead_lo, ahead);
    pool_read_ahead_hi = max_int(pool_read_ahead_hi, ahead);
    if (ahead >= POOL_READ_SURE_AHEAD) pool_read_sure_turns++;
    if (ends > 16 * turn.word && ends <= 16 * turn.word + 16) pool_read_counted++;
    else if (ahead >= POOL_READ_SURE_AHEAD)
      fail($sformatf("port %0d context %0d: the visit of the cell of cycle %0d missed stream word %0d, at the pins %0d cycles before the cell (cells end at stream byte %0d)",
                     bunch_port, c, turn.visit, turn.word + turn.words - 1, ahead, ends));
  endtask

  // One bunch for SRAM X + s from cycle t. Returns the cycle after it.
  function automatic int pool_read_bunch(int s, int t);
    int  place [BUNCHED];
    int  visit [BUNCHED];
    int  words [BUNCHED];
    bit  taken [BUNCHED];
    int  bunch [$];
    int  length = 0;
    int  first = -1;

    // TURNS
    for (int c = 0; c < BUNCHED; c++) begin
      int fill = 16 * (pool_read_words[c] + 1) - ig_offset[bunch_port][c];
      place[c] = -1;
      if (pool_read_sram(c) != s) continue;
      length++;
      visit[c] = pool_read_visit(c, t, POOL_READ_AHEAD, place[c]);
      words[c] = 1;
      if (ig_loose[bunch_port][c]) place[c] = -1;
      else if (ig_state[bunch_port][c] == IG_RUN && fill >= MIN_COUNT && fill < START_FILL) words[c] = 1;
      else if (ig_state[bunch_port][c] == IG_RUN && fill == START_FILL) words[c] = 2;
      else if (ig_state[bunch_port][c] == IG_WAIT && fill + 16 >= START_FILL) words[c] = 2;
      else place[c] = -1;
    end
    foreach (place[c])
      if (place[c] >= 0 && place[c] + words[c] <= length && (first < 0 || visit[c] < visit[first])) first = c;
    if (first >= 0) visit[first] = pool_read_visit(first, t, POOL_READ_FIRST_AHEAD, place[first]);
    foreach (place[c])
      if (place[c] >= 0 && (place[c] + words[c] > length
                            || !pool_read_rule(c, demap_cycle(t, place[c] + words[c] - 1), words[c] - 1)))
        place[c] = -1;
    foreach (place[c]) if (place[c] >= 0) length += words[c] - 1;

    // BUNCH
    // Turns on their places, the other contexts in order where their words
    // keep the burst rule
    for (int i = 0; i < length; i++) bunch.push_back(-1);
    foreach (place[c])
      if (place[c] >= 0) begin
        bit free = 1;
        for (int i = place[c]; i < place[c] + words[c]; i++) free &= bunch[i] < 0;
        if (!free) begin
          place[c] = -1;
          continue;
        end
        for (int i = place[c]; i < place[c] + words[c]; i++) bunch[i] = c;
        taken[c] = 1;
      end
    foreach (bunch[i]) begin
      int c = bunch[i];
      if (c < 0) begin
        for (int n = 0; n < BUNCHED && c < 0; n++)
          if (pool_read_sram(n) == s && !taken[n] && pool_read_rule(n, demap_cycle(t, i))) c = n;
        if (c < 0) continue;
        taken[c] = 1;
      end else if (place[c] == i) begin
        pool_read_t turn = '{ctx: c, visit: visit[c], word: pool_read_words[c], words: words[c]};
        fork
          pool_read_check(turn);
        join_none
      end
      pool_read_send(c, demap_cycle(t, i));
    end
    for (int c = 0; c < BUNCHED; c++)
      if (pool_read_sram(c) == s && !taken[c]) begin
        fail($sformatf("bench: no place for context %0d in the bunch for SRAM X + %0d", c, s));
        pool_read_send(c, demap_cycle(t, length++));
      end
    return demap_cycle(t, length);
  endfunction

  task automatic pool_read_period(int start);
    int t = start;
    int k = 0;
    for (int s = 0; s < 3; s++) t = pool_read_bunch(s, t);
    for (int g = 0; g < POOL_READ_FILLERS; g++)
      if (pool_read_rule(BUNCHED + g % 2, demap_cycle(t, k))) pool_read_send(BUNCHED + g % 2, demap_cycle(t, k++));
    if (demap_cycle(t, k) > start + POOL_READ_PERIOD) fail($sformatf("bench: period from cycle %0d ends at %0d", start, demap_cycle(t, k)));
  endtask

  // The burst rule in every window of the run, for every context
  function automatic void check_burst_rule(int p);
    for (int c = 0; c < NCTX; c++) begin
      int k = (in_ctx[p][c].ts > 0) ? in_ctx[p][c].ts : 1;
      int size = sent_cycle[p][c].size();
      for (int n = 1; (n - 1) * ROUND_CYCLES < now_cycle(); n++)
        for (int i = 0, j = 0; i < size; i++) begin
          while (j < size && sent_cycle[p][c][j] - sent_cycle[p][c][i] < n * ROUND_CYCLES + 16) j++;
          if (j - i > k * (7 * n + 1)) begin
            fail($sformatf("bench: port %0d context %0d sent %0d words in %0d rounds and 16 cycles", p, c, j - i, n));
            break;
          end
        end
    end
  endfunction

  task automatic run_pool_read();
    int t;
    void'($value$plusargs("periods=%d", pool_read_periods));
    watchdog_us = 40 + int'(pool_read_periods * POOL_READ_PERIOD * fab_period_ns / 1000.0);
    bunch_setup();
    for (int c = 0; c < NCTX; c++) begin
      pool_read_words[c] = sent[bunch_port][c];
      for (int i = 0; i < sent_cycle[bunch_port][c].size(); i++) pool_read_cycles[c].push_back(sent_cycle[bunch_port][c][i]);
    end

    // Each period is planned once the visits before its turns have been
    // checked
    t = now_cycle() + 400;
    for (int j = 0; j < pool_read_periods; j++) begin
      wait_cycles(t - 120 - now_cycle());
      pool_read_period(t);
      t += POOL_READ_PERIOD;
    end
    while (scripted_q[bunch_port].size() > 0) wait_cycles(64);
    wait_rounds(1);
    info($sformatf("%0d turns in %0d contexts, the newest word at the pins %0d to %0d cycles before the cell",
                   pool_read_turns, pool_read_contexts.size(), pool_read_ahead_lo, pool_read_ahead_hi));
    info($sformatf("%0d turns counted by their visit, %0d turns with the newest word %0d or more cycles ahead",
                   pool_read_counted, pool_read_sure_turns, POOL_READ_SURE_AHEAD));
    check_burst_rule(bunch_port);
    require_zero(bunch_port, C_IN_DROP_RING);
    require_zero(bunch_port, C_IN_DROP_RX);
    end_of_run();
  endtask

  // 20. POOL DROP
  // The periods of late_count, with context 59, the victim, on a schedule
  // of its own. Its visits find 8, 8, 8, 7.5 and 6.5 words, so the fifth
  // leaves its ring empty before stream word 34, which lies in X. Ten
  // words then follow the bunch for X back to back, breaking the burst rule
  // on purpose. The first waits behind the bunch for its SRAM, the next
  // eight fill the ring, and the tenth finds it full and is dropped just
  // before visit 5. The drop places no word, so the first word must stay
  // in the write pool's search, where the cell of visit 5 reads it. The
  // cell of visit 6 must skip exactly the dropped word.
  //
  // The first word waits for X only while cells read X, and it is read
  // about 4 cycles before its write. The fillers therefore get twelve more
  // words in the period before the burst, so that their slots before the
  // victim's carry cells. Of the last bunched contexts, context 59 leaves
  // the widest margin.
  localparam int POOL_DROP_BURST   = 10;
  localparam int POOL_DROP_VICTIM  = 59;
  localparam int POOL_DROP_FILLERS = 12;

  int pool_drop_lead = 21;   // from the tenth word at the pins to the cell
  int pool_drop_words [7] = '{4, 7, 7, 6, 6, 0, 6};   // victim words before each visit, the burst aside

  // The driver takes any word past the burst rule for a fault of the
  // bench, so it forgets the victim's words while the burst is sent
  task automatic forget_words(int p, int c);
    case (p)
      0: u_demap0.burst_cycle[c].delete();
      1: u_demap1.burst_cycle[c].delete();
      2: u_demap2.burst_cycle[c].delete();
      default: u_demap3.burst_cycle[c].delete();
    endcase
  endtask

  task automatic run_pool_drop();
    localparam int PERIOD = 312;
    int victim = POOL_DROP_VICTIM;
    int visit [8];
    int first;
    int bunch;
    int burst_end;
    int dropped;
    void'($value$plusargs("lead=%d", pool_drop_lead));
    watchdog_us = 40;
    bunch_setup();
    first = sent[bunch_port][victim];
    for (int j = 0; j < 6; j++) first += pool_drop_words[j];
    if (first % 3 != 1) fail($sformatf("bench: the burst starts at stream word %0d, off SRAM %0d", first, X));

    // VISITS
    visit[0] = round_start_cycle + 8 * plan_slot[bunch_port][victim][0] + ((bunch_port >= 2) ? 4 : 0);
    while (visit[0] - 500 < now_cycle()) visit[0] += ROUND_CYCLES;
    for (int j = 1; j < 8; j++) visit[j] = visit[j - 1] + ROUND_CYCLES;

    // BUNCHES
    // The words in X of one period end just before the burst
    bunch = visit[5] - pool_drop_lead - demap_cycle(0, BUNCHED - 2 + POOL_DROP_BURST);
    for (int t = bunch - PERIOD * ((bunch - now_cycle() - 50) / PERIOD); t < visit[7]; t += PERIOD) begin
      late_count_period(t, victim, 0);
      if (t == bunch - PERIOD)
        for (int g = 0; g < POOL_DROP_FILLERS; g++)
          late_count_q.push_back('{cycle: demap_cycle(t, 3 * (BUNCHED - 1) + LATE_COUNT_FILLERS + g), ctx: BUNCHED + (g % 2), in_x: 0});
    end

    // VICTIM
    // The burst takes the place of ten filler words, which keeps the rest
    // of its period on time
    for (int i = 0; i < pool_drop_words[0]; i++) late_count_insert(visit[0] - 400 + 90 * i, victim, 1);
    for (int j = 1; j < 7; j++)
      for (int i = 0; i < pool_drop_words[j]; i++) late_count_insert(visit[j - 1] + 60 + 90 * i, victim, 1);
    burst_end = demap_cycle(bunch, BUNCHED - 2 + POOL_DROP_BURST);
    for (int i = late_count_q.size() - 1; i >= 0; i--)
      if (late_count_q[i].ctx >= BUNCHED && late_count_q[i].cycle > demap_cycle(bunch, BUNCHED - 2) && late_count_q[i].cycle <= burst_end)
        late_count_q.delete(i);
    late_count_insert(demap_cycle(bunch, BUNCHED - 2), victim, POOL_DROP_BURST);

    foreach (late_count_q[i]) begin
      int c = late_count_q[i].ctx;
      if (c < BUNCHED && bunch_place(c) != X && late_count_q[i].in_x)
        fail($sformatf("bench: word of context %0d off SRAM %0d", c, X));
      scripted_q[bunch_port].push_back('{cycle: late_count_q[i].cycle, ctx: c});
    end

    fork
      begin
        while (sent[bunch_port][victim] <= first) @(negedge line_clk);
        while (sent[bunch_port][victim] < first + POOL_DROP_BURST) begin
          @(negedge line_clk);
          forget_words(bunch_port, victim);
        end
      end
    join_none

    // EMPTY RING
    wait_cycles(visit[4] + 24 - now_cycle());
    if (ig_offset[bunch_port][victim] != 16 * first || sent[bunch_port][victim] != first)
      fail($sformatf("bench: the victim's cells end at stream byte %0d with %0d words sent, expected an empty ring before word %0d",
                     ig_offset[bunch_port][victim], sent[bunch_port][victim], first));

    // DROPPED WORD
    // The driver has counted it as written
    while (sent[bunch_port][victim] < first + POOL_DROP_BURST) wait_cycles(1);
    dropped = sent_cycle[bunch_port][victim][first + POOL_DROP_BURST - 1];
    rx_loss[bunch_port].push_back('{from: dropped, to: dropped});
    expect_port(bunch_port, C_IN_WORDS, -1, -1);
    expect_port(bunch_port, C_IN_DROP_RING, 1, 1);
    info($sformatf("burst of stream words %0d to %0d at the pins %0d to %0d cycles before the cell of visit 5, the first %0d cycles after the last word in X",
                   first, first + POOL_DROP_BURST - 1, visit[5] - sent_cycle[bunch_port][victim][first], visit[5] - dropped,
                   sent_cycle[bunch_port][victim][first] - demap_cycle(bunch, BUNCHED - 2)));

    // VICTIM CELLS
    wait_cycles(visit[5] + 24 - now_cycle());
    if (ig_offset[bunch_port][victim] != 16 * (first + 7))
      fail($sformatf("victim: the cell of visit 5 ends at stream byte %0d, expected %0d", ig_offset[bunch_port][victim], 16 * (first + 7)));
    wait_cycles(visit[6] + 24 - now_cycle());
    if (ig_offset[bunch_port][victim] != 16 * (first + POOL_DROP_BURST + 5))
      fail($sformatf("victim: the cell of visit 6 ends at stream byte %0d, expected %0d", ig_offset[bunch_port][victim],
                     16 * (first + POOL_DROP_BURST + 5)));
    info($sformatf("victim: %0d cells, the cell of visit 5 from stream word %0d, the cell of visit 6 without word %0d",
                   ig_cells[bunch_port][victim], first, first + POOL_DROP_BURST - 1));
    while (scripted_q[bunch_port].size() > 0) wait_cycles(64);
    wait_rounds(1);
    require_zero(bunch_port, C_IN_DROP_RX);
    end_of_run();
  endtask
