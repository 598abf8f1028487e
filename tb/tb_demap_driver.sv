`timescale 1ns/1ps
module tb_demap_driver #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  output logic [127:0] data,
  output logic [6:0]   ctx,
  output logic         valid
);
  import sar_tb_pkg::*;
  import sar_tb_env::*;

  // OTU4 row of 255 words: one overhead word, 238 payload words, 16 FEC words
  localparam int ROW_WORDS    = 255;
  localparam int ROW_PAYLOAD  = 239;
  localparam int BURST_ROUNDS = 4;

  typedef struct {
    real due;
    real even;     // due time without the client's jitter
    int  ctx;
  } schedule_t;

  schedule_t schedule [$];      // next word of each running client, earliest first
  real rate_now [NCTX];         // rate each scheduled client was started with
  int  due [$];                 // one entry per word owed, oldest first
  int  row_position;
  int  burst_cycle [NCTX][$];   // cycles of the last words, for the burst limit
  bit  was_on;

  initial begin
    data  = '0;
    ctx   = '0;
    valid = 1'b0;
  end

  function automatic void insert(int c, real t);
    schedule_t s = '{due: t, even: t, ctx: c};
    int i = schedule.size();
    if (client_jitter_ns[PORT][c] > 0.0) s.due += client_jitter_ns[PORT][c] * ($urandom_range(0, 2000) / 1000.0 - 1.0);
    while (i > 0 && schedule[i - 1].due > s.due) i--;
    schedule.insert(i, s);
  endfunction

  // Counter classes of a word as the partition will see it
  function automatic void account(int c, int cycle);
    bit lossy = in_rx_loss(PORT, cycle);
    bit ready_sure = port_ready[PORT] && !in_port_transition(PORT, cycle);
    bit ready_maybe = port_ready[PORT] || in_port_transition(PORT, cycle);
    bit ctx_unsure = in_ctx_transition(PORT, c, cycle);
    bit enabled = in_ctx[PORT][c].en;
    if (!ready_maybe) return;
    if (ready_sure && !lossy && !ctx_unsure) begin
      if (enabled) expect_port(PORT, C_IN_WORDS, 1, 1);
      else         expect_port(PORT, C_IN_DROP_UNPROV, 1, 1);
      return;
    end
    if (enabled || ctx_unsure) expect_port(PORT, C_IN_WORDS, 0, 1);
    if (!enabled || ctx_unsure) expect_port(PORT, C_IN_DROP_UNPROV, 0, 1);
    expect_port(PORT, C_IN_DROP_RX, 0, 1);
  endfunction

  task automatic send_word(int c, int cycle);
    int n = sent[PORT][c];
    int k = (in_ctx[PORT][c].ts > 0) ? in_ctx[PORT][c].ts : 1;
    data  <= stream_word(PORT, c, n);
    ctx   <= 7'(c);
    valid <= 1'b1;
    sent_cycle[PORT][c].push_back(cycle);
    sent[PORT][c] = n + 1;
    account(c, cycle);

    // Demapper burst limit of 7n + 1 words per TS in n x 720 + 16 cycles,
    // checked up to n = 4; a fault of the bench itself if broken
    burst_cycle[c].push_back(cycle);
    for (int r = 1; r <= BURST_ROUNDS; r++) begin
      int words = k * (7 * r + 1);
      int size = burst_cycle[c].size();
      if (size > words && cycle - burst_cycle[c][size - 1 - words] < r * ROUND_CYCLES + 16)
        fail($sformatf("bench: port %0d context %0d sent %0d words in %0d cycles", PORT, c, words + 1,
                       cycle - burst_cycle[c][size - 1 - words]));
    end
    if (burst_cycle[c].size() > k * (7 * BURST_ROUNDS + 1) + 1) void'(burst_cycle[c].pop_front());
  endtask

  always @(posedge rx_clk) begin
    automatic real now = $realtime;
    automatic int cycle = now_cycle();

    // A scripted port sends its words in order, one a cycle, each from its cycle on
    if (scripted_on[PORT]) begin
      valid <= 1'b0;
      if (scripted_q[PORT].size() > 0 && scripted_q[PORT][0].cycle <= cycle) send_word(scripted_q[PORT].pop_front().ctx, cycle);
    end else begin

      // Clients start at their phase once traffic is on, and stop with it
      if (traffic_on != was_on) begin
        schedule.delete();
        due.delete();
        for (int c = 0; c < NCTX; c++) begin
          rate_now[c] = traffic_on ? client_rate[PORT][c] : 0.0;
          if (rate_now[c] > 0.0) insert(c, now + client_phase[PORT][c] + 1.0 / rate_now[c]);
        end
        was_on = traffic_on;
        clients_changed[PORT] = 0;
      end
      if (clients_changed[PORT]) begin
        for (int c = 0; c < NCTX; c++) begin
          if (client_rate[PORT][c] == rate_now[c]) continue;
          if (rate_now[c] == 0.0) insert(c, now + client_phase[PORT][c] + 1.0 / client_rate[PORT][c]);
          else if (client_rate[PORT][c] == 0.0)
            for (int i = schedule.size() - 1; i >= 0; i--) if (schedule[i].ctx == c) schedule.delete(i);
          rate_now[c] = client_rate[PORT][c];
        end
        clients_changed[PORT] = 0;
      end
      while (schedule.size() > 0 && schedule[0].due <= now) begin
        automatic schedule_t s = schedule.pop_front();
        due.push_back(s.ctx);
        insert(s.ctx, s.even + 1.0 / rate_now[s.ctx]);
      end
      while (burst_words[PORT] > 0) begin
        due.push_back(burst_ctx[PORT]);
        burst_words[PORT]--;
      end
      // The earliest client's next word moves up to this cycle
      if (send_now[PORT] && traffic_on && due.size() == 0 && schedule.size() > 0) begin
        automatic schedule_t s = schedule.pop_front();
        due.push_back(s.ctx);
        insert(s.ctx, now + 1.0 / rate_now[s.ctx]);
      end

      row_position = (row_position + 1) % ROW_WORDS;
      valid <= 1'b0;
      if (traffic_on && (send_now[PORT] || (row_position != 0 && row_position < ROW_PAYLOAD)) && due.size() > 0) begin
        automatic int c = due.pop_front();
        send_word(c, cycle);
        if (send_now[PORT]) info($sformatf("demapper %0d: word of context %0d in the first cycle after the reset", PORT, c));
        send_now[PORT] = 0;
      end else if (due.size() == 0 && inject_ctx[PORT] >= 0) begin
        send_word(inject_ctx[PORT], cycle);
        inject_ctx[PORT] = -1;
      end
    end
  end

endmodule
