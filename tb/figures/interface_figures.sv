// Measures the interface's latency figures in the bench's runs, beside sar_tb.
module interface_figures;
  int cyc = 0;
  always @(posedge sar_tb.fab_clk) cyc++;

  // last word of each plane cell, keyed by {port, ctx, seq}
  int last_time[int];
  for (genvar pl = 0; pl < 2; pl++) begin : g_plane
    int widx = -1;
    logic [255:0] hdr;
    wire v   = pl ? sar_tb.plane1_rx_valid : sar_tb.plane0_rx_valid;
    wire sop = pl ? sar_tb.plane1_rx_sop : sar_tb.plane0_rx_sop;
    wire [255:0] d = pl ? sar_tb.plane1_rx_data : sar_tb.plane0_rx_data;
    always @(posedge sar_tb.fab_clk) if (v) begin
      if (sop) begin widx = 0; hdr = d; end else widx++;
      if (widx == 3 && hdr[255:254] == 2'd1) begin
        automatic int key = (int'(hdr[249:248]) << 24) | (int'(hdr[246:240]) << 16) | int'(hdr[239:224]);
        last_time[key] = cyc;
      end
    end
  end

  int maxL = -1, minL = 1 << 30, minV = 1 << 30, maxV = -1; real maxF = -1; int gaps = 0, rel = 0, queued = 0;
  `define PORT(P) \
  if (1) begin : g_port``P \
    int q[64][$]; int wq[$]; int wkey[$]; int sync_t = 0; \
    realtime rq_start[$]; int rq_words[$]; realtime cal_slot_t = 0; realtime visit_t[128]; int first_seen = 0; int left = 0; int prev_t = -10; int tx = 0; \
    always @(posedge sar_tb.fab_clk) begin \
      if (sar_tb.dut.u_port``P.egress_sync) sync_t = cyc; \
      if (sar_tb.dut.u_port``P.u_egress_calendar.phase == 0) cal_slot_t = $realtime - 2 * sar_tb_env::fab_period_ns; \
      if (sar_tb.dut.u_port``P.wreq_valid) begin wq.push_back(cyc); \
        wkey.push_back((P << 24) | (int'(sar_tb.dut.u_port``P.wreq_ctx) << 16) | int'(sar_tb.dut.u_port``P.wreq_seq)); end \
      if (sar_tb.dut.u_port``P.wgnt_valid) begin automatic int k; void'(wq.pop_front()); k = wkey.pop_front(); \
        if (sar_tb.dut.u_port``P.wgnt_accept && last_time.exists(k)) q[(k >> 16) & 63].push_back(last_time[k]); end \
      if (sar_tb.dut.u_port``P.u_egress_pacer.op_valid && sar_tb.dut.u_port``P.u_egress_pacer.op_kind == 3'd3) begin \
        int c = sar_tb.dut.u_port``P.u_egress_pacer.op_ctx; \
        if (q[c].size() > 0) begin automatic int L = cyc - q[c].pop_front(); if (L > maxL) maxL = L; if (L < minL) minL = L; end end \
      if (sar_tb.dut.u_port``P.u_egress_pacer.visit_issue) begin automatic int v = (cyc - sync_t) % 8; \
        if (v < minV) minV = v; if (v > maxV) maxV = v; \
        visit_t[sar_tb.dut.u_port``P.u_egress_pacer.visit_head] = cal_slot_t; end \
      if (sar_tb.dut.u_port``P.u_egress_pacer.release_valid) begin \
        rq_start.push_back(visit_t[sar_tb.dut.u_port``P.u_egress_pacer.release_ctx]); rq_words.push_back(sar_tb.dut.u_port``P.u_egress_pacer.release_words); end \
    end \
    always @(posedge sar_tb.tx_clk``P) begin \
      if (sar_tb.map``P``_valid) begin \
        if (left == 0 && rq_words.size() > 0) begin automatic realtime s = rq_start.pop_front(); left = rq_words.pop_front(); \
          if (prev_t != tx - 1 && ($realtime - s) / sar_tb_env::fab_period_ns > maxF) maxF = ($realtime - s) / sar_tb_env::fab_period_ns; if (prev_t == tx - 1) queued++; rel++; end \
        else if (left > 0 && prev_t != tx - 1) gaps++; \
        left--; prev_t = tx; end \
      tx++; \
    end \
  end
  `PORT(0)
  `PORT(1)
  `PORT(2)
  `PORT(3)

  // pclk register copies
  realtime w_t = -1; real max_copy = 0; int copies = 0;
  always @(sar_tb.dut.u_apb_regs.egress_offset or sar_tb.dut.u_apb_regs.rx_filter or sar_tb.dut.u_apb_regs.instance_id)
    if (sar_tb.dut.u_apb_regs.rst_n === 1'b1) w_t = $realtime;
  always @(sar_tb.dut.u_config_mirror.fab_egress_offset or sar_tb.dut.u_config_mirror.fab_rx_filter or sar_tb.dut.u_config_mirror.fab_instance_id)
    if (w_t >= 0) begin copies++; if (($realtime - w_t) > max_copy) max_copy = $realtime - w_t; w_t = -1; end
  final $display("FIGURE pclk copies %0d, latest %0.2f ns after the register changed", copies, max_copy);

  final begin
    $display("FIGURE commit: last word at the receive pins to the pacer's commit, %0d to %0d cycles; visit issue %0d to %0d cycles into the egress slot", minL, maxL, minV, maxV);
    $display("FIGURE release: first word at the pins at most %0.2f fab_clk cycles after the slot start with no release before it in the FIFO; %0d releases, %0d behind the one before, %0d gaps inside a release", maxF, rel, queued, gaps);
  end
endmodule
