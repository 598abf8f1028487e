// Per-context ingress state, updated by one lane shared by arriving words, visits and configuration writes.
module ingress_context_table
  import sar_pkg::*;
#(
  parameter  int INDEX_W = 4,
  localparam int SPACE_W = $clog2(RING_WORDS_PER_TS * N_TS + 1),
  localparam int LIMIT_W = SPACE_W + 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // ARRIVING WORDS
  input  logic                      word_valid,
  input  logic [CTX_W-1:0]          word_ctx,
  input  logic [INDEX_W-1:0]        word_index,
  input  logic                      word_flush,
  output logic                      word_take,

  // WORD TOKENS
  input  logic                      arrival_hold,
  output logic                      token_valid,
  output logic                      token_enqueue,
  output logic [1:0]                token_sram,
  output logic [TS_W-1:0]           token_base,
  output logic [TS_W-1:0]           token_block,
  output logic [3:0]                token_word,
  output logic [INDEX_W-1:0]        token_index,
  output logic [BUF_ADDR_W-1:0]     ahead_row,        // row after the row of a token
  input  logic [1:0]                ahead_turn,       // its recorded turn
  output logic [BUF_ADDR_W-1:0]     beyond_row,       // the row after that one
  input  logic [1:0]                beyond_turn,

  // VISITS
  input  logic                      setup_read,
  input  logic [CTX_W-1:0]          setup_read_ctx,
  output logic                      setup_valid,     // setup fields hold the visit's context
  output logic [PORT_W-1:0]         setup_port,
  output logic [CTX_W-1:0]          setup_dest,
  output logic [TS_W-1:0]           setup_size,
  input  logic                      visit_valid,      // lane read in the next cycle
  input  logic [CTX_W-1:0]          visit_ctx,
  input  logic [3:0][LIMIT_W-1:0]   visit_limit,
  output logic                      commit_send,
  output logic [COUNT_W-1:0]        commit_count,
  output logic [3:0]                commit_offset,
  output logic [3:0]                commit_words,
  output logic [TS_W-1:0]           commit_block,
  output logic [3:0]                commit_word,
  output logic [TS_W-1:0]           commit_base,
  output logic [TS_W-1:0]           commit_size,
  output logic [SEQ_W-1:0]          commit_sequence,

  // CONFIGURATION TABLE
  input  logic                      tbl_write,
  input  logic                      tbl_read,
  input  logic [9:0]                tbl_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]               tbl_rdata,

  // EVENTS
  output logic                      ev_drop_unprov,
  output logic                      ev_drop_ring,
  output logic                      ev_discard_wait,
  output logic                      ev_underrun,
  output logic                      ev_cell_sent
);

  localparam logic [1:0] OP_ARRIVAL = 2'd0;
  localparam logic [1:0] OP_SETUP   = 2'd1;
  localparam logic [1:0] OP_VISIT   = 2'd2;

  localparam logic [1:0] NO_SRAM    = 2'd3;

  logic [CTX_W-1:0] token_ctx;

  // STATE LAYOUT
  typedef struct packed {
    logic [TS_W-1:0] block;
    logic [3:0]      word;
  } position_t;

  typedef struct packed {
    logic [SPACE_W-1:0] space;        // free ring words
    position_t          write_at;
    logic [1:0]         write_sram;   // SRAM of the next word inside its row, none in a new ring
    position_t          read_at;
    logic [3:0]         offset;       // bytes already sent from the oldest word
    logic               running;
    logic [SEQ_W-1:0]   serial;
  } ring_t;

  typedef struct packed {
    logic              enable;
    logic [PORT_W-1:0] port;
    logic [CTX_W-1:0]  dest;
    logic [TS_W-1:0]   base;
    logic [TS_W-1:0]   size;
  } setup_t;

  // Setup fields that the lane uses
  typedef struct packed {
    logic              enable;
    logic [TS_W-1:0]   base;
    logic [TS_W-1:0]   size;
  } lane_t;

  localparam int RING_W  = $bits(ring_t);
  localparam int SETUP_W = $bits(setup_t);
  localparam int LANE_W  = $bits(lane_t);

  function automatic logic [1:0] next_sram(input logic [1:0] sram);
    return (sram == 2'd2) ? 2'd0 : sram + 2'd1;
  endfunction

  function automatic logic row_start(input logic [3:0] word);
    return (word == 4'd0) || (word == 4'd3) || (word == 4'd6);
  endfunction

  function automatic position_t advance(input position_t at, input logic [3:0] words,
                                        input logic [TS_W-1:0] size);
    position_t       next;
    logic [4:0]      sum;
    logic [TS_W-1:0] block_up;
    sum      = {1'b0, at.word} + {1'b0, words};
    block_up = at.block + 1'b1;
    if (block_up == size) begin
      block_up = '0;
    end
    if (sum >= 5'd9) begin
      next.word  = 4'(sum - 5'd9);
      next.block = block_up;
    end else begin
      next.word  = sum[3:0];
      next.block = at.block;
    end
    return next;
  endfunction

  // PER-CONTEXT STATE
  // Every context has its own clock gate, so the flops need no hold multiplexer. The reset
  // value enters through the shared write data while the reset holds every gate open.
  logic [RING_W-1:0]  ring_q  [N_CTX];
  logic [SETUP_W-1:0] setup_q [N_CTX];
  logic [N_CTX-1:0]   ring_write;
  logic [N_CTX-1:0]   setup_write;
  ring_t              ring_write_data;
  setup_t             setup_write_data;

  for (genvar c = 0; c < N_CTX; c++) begin : g_context
    logic ring_clk;
    logic setup_clk;

    sar_clock_gate u_ring_gate (
      .clk       (clk),
      .enable    (ring_write[c]),
      .test_mode (test_mode),
      .gclk      (ring_clk)
    );

    sar_clock_gate u_setup_gate (
      .clk       (clk),
      .enable    (setup_write[c]),
      .test_mode (test_mode),
      .gclk      (setup_clk)
    );

    logic [RING_W-1:0]  ring;
    logic [SETUP_W-1:0] setup;

    always_ff @(posedge ring_clk) begin
      ring <= ring_write_data;
    end

    always_ff @(posedge setup_clk) begin
      setup <= setup_write_data;
    end

    assign ring_q[c]  = ring;
    assign setup_q[c] = setup;
  end

  // CONFIGURATION WRITES
  logic               table_hit;
  logic               setup_pending;
  logic               select_setup;
  logic [CTX_W-1:0]   setup_pending_ctx;
  setup_t             setup_new;
  logic [SPACE_W-1:0] setup_new_space;
  setup_t             setup_from_bus;

  assign table_hit = tbl_addr < 10'(N_CTX);

  assign setup_from_bus.enable = tbl_wdata[31];
  assign setup_from_bus.port   = tbl_wdata[27:24];
  assign setup_from_bus.dest   = tbl_wdata[22:16];
  assign setup_from_bus.base   = tbl_wdata[14:8];
  assign setup_from_bus.size   = tbl_wdata[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
    end else if (tbl_write && table_hit) begin
      setup_pending <= 1'b1;
    end else if (select_setup) begin
      setup_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_write && table_hit) begin
      setup_pending_ctx <= tbl_addr[CTX_W-1:0];
      setup_new         <= setup_from_bus;
      setup_new_space   <= SPACE_W'({setup_from_bus.size, 3'b000}) + SPACE_W'(setup_from_bus.size);
    end
  end

  // LANE ISSUE
  // The operation for the next cycle's read is chosen one cycle ahead, so the read
  // decodes a register. A visit announced by the cell builder owns that read, a pending
  // configuration write goes next, then the arrival skid, then the FIFO head. Arrivals
  // wait in the FIFO while the buffer holds them off.
  logic               arrival_valid;
  logic [CTX_W-1:0]   arrival_ctx;
  logic [INDEX_W-1:0] arrival_index;
  logic               select_skid;
  logic               select_head;
  logic               skid_load;
  logic               issue_valid;
  logic [1:0]         issue_kind;
  logic [CTX_W-1:0]   issue_ctx;
  logic [INDEX_W-1:0] issue_index;

  assign select_setup = !visit_valid && setup_pending;
  assign select_skid  = !visit_valid && !setup_pending && !arrival_hold && arrival_valid && !word_flush;
  assign select_head  = !visit_valid && !setup_pending && !arrival_hold && !arrival_valid && word_valid;
  assign skid_load    = word_valid && !select_head && (!arrival_valid || select_skid);
  assign word_take    = select_head || skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n || word_flush) begin
      arrival_valid <= 1'b0;
    end else if (skid_load) begin
      arrival_valid <= 1'b1;
    end else if (select_skid) begin
      arrival_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      arrival_ctx   <= word_ctx;
      arrival_index <= word_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= visit_valid || select_setup || select_skid || select_head;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_valid) begin
      issue_kind <= OP_VISIT;
      issue_ctx  <= visit_ctx;
    end else if (select_setup) begin
      issue_kind <= OP_SETUP;
      issue_ctx  <= setup_pending_ctx;
    end else if (select_skid) begin
      issue_kind <= OP_ARRIVAL;
      issue_ctx  <= arrival_ctx;
    end else begin
      issue_kind <= OP_ARRIVAL;
      issue_ctx  <= word_ctx;
    end
    issue_index <= select_skid ? arrival_index : word_index;
  end

  // LANE READ
  // The context flops are written one cycle after the lane decides, from the record of
  // the decision. The read therefore misses the two newest lane writes: the older one is
  // merged here, the newer one is forwarded at the decision.
  logic               record_valid;
  logic [1:0]         record_kind;
  logic [CTX_W-1:0]   record_ctx;
  ring_t              record_ring;
  lane_t              record_setup;
  logic               record_accept;
  logic               record_discard;

  logic [RING_W-1:0]  lane_ring;
  lane_t              lane_setup;
  logic [1:0]         lane_ahead;
  logic [1:0]         lane_beyond;
  logic               merge;
  logic [1:0]         ahead_q  [N_CTX];
  logic [1:0]         beyond_q [N_CTX];

  always_comb begin
    lane_ring   = '0;
    lane_setup  = '0;
    lane_ahead  = '0;
    lane_beyond = '0;
    for (int c = 0; c < N_CTX; c++) begin
      lane_ring   = lane_ring   | (ring_q[c]  & {RING_W{issue_ctx == CTX_W'(c)}});
      lane_setup  = lane_setup  | ({setup_q[c][SETUP_W-1], setup_q[c][2*TS_W-1:0]}
                                   & {LANE_W{issue_ctx == CTX_W'(c)}});
      lane_ahead  = lane_ahead  | (ahead_q[c]  & {2{issue_ctx == CTX_W'(c)}});
      lane_beyond = lane_beyond | (beyond_q[c] & {2{issue_ctx == CTX_W'(c)}});
    end
  end

  assign merge = record_valid && (record_ctx == issue_ctx);

  logic               op_valid;
  logic [1:0]         op_kind;
  logic [CTX_W-1:0]   op_ctx;
  logic [INDEX_W-1:0] op_index;
  logic               forward;     // the previous decision was for the same context
  ring_t              snap_ring;
  lane_t              snap_setup;
  logic [1:0]         snap_ahead;  // recorded turn of the row after the write row
  logic [1:0]         snap_beyond; // and of the row after that

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      forward  <= 1'b0;
    end else begin
      op_valid <= issue_valid;
      forward  <= op_valid && (op_ctx == issue_ctx);
    end
  end

  always_ff @(posedge clk) begin
    op_kind    <= issue_kind;
    op_ctx     <= issue_ctx;
    op_index   <= issue_index;
    snap_ring  <= merge ? record_ring : ring_t'(lane_ring);
    snap_setup <= merge ? record_setup : lane_setup;
    snap_ahead  <= lane_ahead;
    snap_beyond <= lane_beyond;
  end

  // DECISION INPUTS
  ring_t  ring_now;
  lane_t  setup_now;
  logic   context_ok;
  logic   arrival_op;
  logic   setup_op;
  logic   visit_op;

  assign ring_now   = forward ? record_ring  : snap_ring;
  assign setup_now  = forward ? record_setup : snap_setup;
  assign context_ok = op_ctx < CTX_W'(N_CTX);
  assign arrival_op = op_valid && (op_kind == OP_ARRIVAL);
  assign setup_op   = op_valid && (op_kind == OP_SETUP);
  assign visit_op   = op_valid && (op_kind == OP_VISIT);

  // ROW TURNS
  // A row start that moves its row takes the SRAM after that of the newest accepted word,
  // so the writes of contexts fed in step rotate over the SRAMs whatever their blocks.
  // It skips an SRAM that would put two consecutive words of its context into one SRAM:
  // that of the context's previous word, and the one whose row would end in the SRAM
  // where the next row starts if that row keeps its turn.
  logic       last_valid;
  logic [1:0] last_sram;
  logic [1:0] newest_sram;
  logic [1:0] chosen_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (token_valid && token_enqueue) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid && token_enqueue) begin
      last_sram <= token_sram;
    end
  end

  assign newest_sram = (token_valid && token_enqueue) ? token_sram
                     : (last_valid ? last_sram : 2'd2);
  assign chosen_sram = next_sram(newest_sram);

  logic [1:0][CTX_W-1:0] visit_held_ctx;
  logic [1:0][3:0]       visit_held_left;
  logic [1:0][3:0]       visit_held_freed;
  logic [4:0]            recent_freed;   // words freed by visits whose reads may still come

  assign recent_freed = (((visit_held_left[0] != '0) && (visit_held_ctx[0] == op_ctx))
                    ? 5'(visit_held_freed[0]) : 5'd0)
                 + (((visit_held_left[1] != '0) && (visit_held_ctx[1] == op_ctx))
                    ? 5'(visit_held_freed[1]) : 5'd0);

  // Row of the ring after the write row, whose turn the token looks up for the next row start
  logic [BUF_ADDR_W-1:0] block_abs;
  logic [BUF_ADDR_W-1:0] base_row;
  logic [BUF_ADDR_W-1:0] write_row;
  logic [BUF_ADDR_W-1:0] row_after;
  logic [BUF_ADDR_W-1:0] row_beyond;
  logic [1:0]            write_third;
  logic                  ring_end;
  logic                  ring_end_after;

  always_comb begin
    if (ring_now.write_at.word >= 4'd6) begin
      write_third = 2'd2;
    end else if (ring_now.write_at.word >= 4'd3) begin
      write_third = 2'd1;
    end else begin
      write_third = 2'd0;
    end
  end

  assign block_abs = BUF_ADDR_W'(setup_now.base) + BUF_ADDR_W'(ring_now.write_at.block);
  assign base_row  = BUF_ADDR_W'({setup_now.base, 1'b0}) + BUF_ADDR_W'(setup_now.base);
  assign write_row = BUF_ADDR_W'({block_abs, 1'b0}) + block_abs + BUF_ADDR_W'(write_third);
  assign ring_end  = (write_third == 2'd2) && (ring_now.write_at.block + 1'b1 == setup_now.size);
  assign row_after = ring_end ? base_row : write_row + 1'b1;

  // A ring has at least three rows, so only one of the two steps can wrap.
  assign ring_end_after = (write_third == 2'd1) && (ring_now.write_at.block + 1'b1 == setup_now.size);
  assign row_beyond     = ring_end_after ? base_row : row_after + 1'b1;

  // Each context's entry is written at the token of its row start, at least two cycles
  // before the lane reads it for the next row start.
  logic ahead_write;

  assign ahead_write = token_valid && token_enqueue && row_start(token_word);

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CTX; c++) begin
      if (ahead_write && (token_ctx == CTX_W'(c))) begin
        ahead_q[c]  <= ahead_turn;
        beyond_q[c] <= beyond_turn;
      end
    end
  end

  // ARRIVAL
  // Back-to-back words of one context form a loop through this stage, so the whole
  // update is made on both candidate states and the forward flag picks one at the end.
  typedef struct packed {
    logic       accept;
    logic       discard;
    logic       drop_ring;
    logic       drop_unprov;
    logic [1:0] sram;
    ring_t      ring;
  } arrival_t;

  // A row start whose three slots hold no unread word takes the chosen SRAM, any other
  // word follows its row: the recorded turn at a row start, one SRAM on inside the row.
  // The slots hold an unread word while fewer than 3 free words precede the words that
  // recent visits freed, because those may still be read.
  function automatic arrival_t arrive(input ring_t ring, input logic enable,
                                      input logic [TS_W-1:0] size, input logic [1:0] first,
                                      input logic [1:0] kept, input logic [1:0] beyond,
                                      input logic [4:0] freed);
    arrival_t   result;
    logic       enabled;
    logic       wait_full;
    logic       free_row;
    logic [1:0] previous;
    logic [1:0] across;
    logic [1:0] second;
    logic [1:0] chosen;
    logic [1:0] sram;
    enabled   = enable;
    free_row  = ring.space >= SPACE_W'(3) + SPACE_W'(freed);
    case (ring.write_sram)
      2'd0:    previous = 2'd2;
      2'd1:    previous = 2'd0;
      2'd2:    previous = 2'd1;
      default: previous = NO_SRAM;
    endcase
    // The first row start of a new ring has no previous word, and its lookup of the next
    // row's turn is from the ring's last enable. Every row of a new ring moves.
    across    = (previous == NO_SRAM) ? NO_SRAM : next_sram(beyond);
    second    = next_sram(first);
    if ((first != previous) && (first != across)) begin
      chosen = first;
    end else if ((second != previous) && (second != across)) begin
      chosen = second;
    end else begin
      chosen = next_sram(second);
    end
    if (!row_start(ring.write_at.word)) begin
      sram = ring.write_sram;
    end else if (free_row) begin
      sram = chosen;
    end else begin
      sram = kept;
    end
    // A waiting ring keeps the newest 8k words, a running ring takes up to 9k.
    wait_full = ring.space <= SPACE_W'((RING_WORDS_PER_TS - WAIT_WORDS_PER_TS) * size);
    result.accept      = enabled && (ring.running ? (ring.space != '0) : !wait_full);
    result.discard     = enabled && !ring.running && wait_full;
    result.drop_ring   = enabled && !result.accept && !result.discard;
    result.drop_unprov = !enabled;
    result.sram        = sram;
    result.ring        = ring;
    if (result.accept || result.discard) begin
      result.ring.write_at   = advance(ring.write_at, 4'd1, size);
      result.ring.write_sram = next_sram(sram);
    end
    if (result.accept) begin
      result.ring.space = ring.space - 1'b1;
    end
    if (result.discard) begin
      result.ring.read_at = advance(ring.read_at, 4'd1, size);
      result.ring.offset  = '0;
    end
    return result;
  endfunction

  arrival_t from_snap;
  arrival_t from_record;
  arrival_t arrival;
  ring_t    ring_arrival;
  logic     accept;
  logic     discard;
  logic     drop_ring;
  logic     drop_unprov;

  assign from_snap    = arrive(snap_ring, snap_setup.enable, snap_setup.size, chosen_sram,
                               snap_ahead, snap_beyond, recent_freed);
  assign from_record  = arrive(record_ring, record_setup.enable, record_setup.size, chosen_sram,
                               snap_ahead, snap_beyond, recent_freed);
  assign arrival      = forward ? from_record : from_snap;
  assign ring_arrival = arrival.ring;
  assign accept       = arrival_op && context_ok && arrival.accept;
  assign discard      = arrival_op && context_ok && arrival.discard;
  assign drop_ring    = arrival_op && context_ok && arrival.drop_ring;
  assign drop_unprov  = arrival_op && (!context_ok || arrival.drop_unprov);

  // VISIT
  // The fill counts every accepted word and is tested on the snapshot. The previous
  // decision may have changed this context: an accepted word adds to the fill, a discard
  // removes the oldest word and adds the new one, and a configuration write cancels the
  // visit. The limits give the bounds on free words for 6 to 9 words.
  logic               late_accept;
  logic               late_discard;
  logic               late_setup;
  logic [3:0]         under_limit;
  logic               fill_7;
  logic               fill_8;
  logic               fill_9;
  logic [3:0]         offset_now;
  logic [7:0]         fill_bytes;
  logic [7:0]         taken;
  logic               send;
  logic               take_7;
  logic [COUNT_W-1:0] count;
  logic [3:0]         offset_next;
  logic               visit_enabled;
  logic               underrun;
  logic [SPACE_W-1:0] space_plus [5];
  position_t          read_plus  [5];
  logic [SPACE_W-1:0] space_visit;
  position_t          read_visit;
  ring_t              ring_visit;

  assign late_accept  = forward && record_accept;
  assign late_discard = forward && record_discard;
  assign late_setup   = forward && (record_kind == OP_SETUP);

  for (genvar m = 0; m < 4; m++) begin : g_under_limit
    assign under_limit[m] = $signed({2'b00, snap_ring.space}) <= $signed(visit_limit[m]);
  end

  assign {fill_9, fill_8, fill_7} = late_accept ? under_limit[2:0] : under_limit[3:1];

  assign offset_now    = late_discard ? 4'd0 : snap_ring.offset;
  assign visit_enabled = snap_setup.enable && context_ok && !late_setup;

  // The fill in bytes is exact for 7 and 8 words. From 9 words on it only needs
  // to exceed every threshold.
  always_comb begin
    if (fill_9) begin
      fill_bytes = 8'(16 * 9) - 8'(offset_now);
    end else if (fill_8) begin
      fill_bytes = 8'(16 * 8) - 8'(offset_now);
    end else if (fill_7) begin
      fill_bytes = 8'(16 * 7) - 8'(offset_now);
    end else begin
      fill_bytes = '0;
    end
    send = visit_enabled
        && (fill_bytes >= (snap_ring.running ? 8'(MIN_COUNT) : 8'(START_FILL)));
    if (fill_bytes >= 8'(MAX_COUNT + HDR_BYTES)) begin
      count = COUNT_W'(MAX_COUNT);
    end else if (fill_bytes >= 8'(MIN_COUNT + HDR_BYTES)) begin
      count = COUNT_W'(fill_bytes - 8'(HDR_BYTES));
    end else begin
      count = COUNT_W'(MIN_COUNT);
    end
    taken       = 8'(offset_now) + 8'(count);
    take_7      = taken[7:4] == 4'd7;
    offset_next = taken[3:0];
  end

  assign underrun = visit_op && visit_enabled && snap_ring.running && !send;

  // Candidates: free words after -1 (late accept), 0, 6 and 7 words taken, and the read
  // position after 0, 1 (late discard), 6, 7 and 8 words.
  assign space_plus[0] = snap_ring.space - 1'b1;
  assign space_plus[1] = snap_ring.space;
  assign space_plus[2] = snap_ring.space + SPACE_W'(5);
  assign space_plus[3] = snap_ring.space + SPACE_W'(6);
  assign space_plus[4] = snap_ring.space + SPACE_W'(7);
  assign read_plus[0]  = snap_ring.read_at;
  assign read_plus[1]  = advance(snap_ring.read_at, 4'd1, snap_setup.size);
  assign read_plus[2]  = advance(snap_ring.read_at, 4'd6, snap_setup.size);
  assign read_plus[3]  = advance(snap_ring.read_at, 4'd7, snap_setup.size);
  assign read_plus[4]  = advance(snap_ring.read_at, 4'd8, snap_setup.size);

  always_comb begin
    case ({send, take_7, late_accept})
      3'b000:  space_visit = space_plus[1];
      3'b001:  space_visit = space_plus[0];
      3'b010:  space_visit = space_plus[1];
      3'b011:  space_visit = space_plus[0];
      3'b100:  space_visit = space_plus[3];
      3'b101:  space_visit = space_plus[2];
      3'b110:  space_visit = space_plus[4];
      default: space_visit = space_plus[3];
    endcase
    case ({send, take_7, late_discard})
      3'b100:  read_visit = read_plus[2];
      3'b101:  read_visit = read_plus[3];
      3'b110:  read_visit = read_plus[3];
      3'b111:  read_visit = read_plus[4];
      3'b001:  read_visit = read_plus[1];
      3'b011:  read_visit = read_plus[1];
      default: read_visit = read_plus[0];
    endcase
  end

  always_comb begin
    ring_visit = ring_now;
    if (visit_enabled) begin
      ring_visit.space   = space_visit;
      ring_visit.read_at = read_visit;
      ring_visit.offset  = send ? offset_next : offset_now;
      ring_visit.running = send;
      ring_visit.serial  = snap_ring.serial + SEQ_W'(send);
    end
  end

  // VISITS IN FLIGHT
  // The words that a visit frees are read up to 10 cycles after its decision, and a word
  // decided now reaches its SRAM 3 cycles later at the earliest. For 8 cycles after a visit
  // a row start of that context whose slots may hold those words therefore keeps its
  // turn, whose first slot is read first.
  localparam int READ_HOLD = 8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_held_left <= '0;
    end else if (visit_op && send) begin
      visit_held_left[1] <= (visit_held_left[0] != '0) ? visit_held_left[0] - 1'b1 : '0;
      visit_held_left[0] <= 4'(READ_HOLD);
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (visit_held_left[n] != '0) begin
          visit_held_left[n] <= visit_held_left[n] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (visit_op && send) begin
      visit_held_ctx[1]   <= visit_held_ctx[0];
      visit_held_ctx[0]   <= op_ctx;
      visit_held_freed[1] <= visit_held_freed[0];
      visit_held_freed[0] <= take_7 ? 4'd7 : 4'd6;
    end
  end

  // CONFIGURATION
  ring_t ring_setup;

  always_comb begin
    ring_setup = ring_now;
    if (setup_new.enable && !setup_now.enable) begin
      ring_setup            = '0;
      ring_setup.space      = setup_new_space;
      ring_setup.write_sram = NO_SRAM;
    end
  end

  // LANE WRITE
  ring_t  ring_next;
  lane_t  setup_next;

  always_comb begin
    case (op_kind)
      OP_SETUP: ring_next = ring_setup;
      OP_VISIT: ring_next = ring_visit;
      default:  ring_next = ring_arrival;
    endcase
  end

  assign setup_next       = setup_op ? {setup_new.enable, setup_new.base, setup_new.size} : setup_now;
  assign ring_write_data  = rst_n ? record_ring : '0;
  assign setup_write_data = rst_n ? setup_new : '0;

  for (genvar c = 0; c < N_CTX; c++) begin : g_write
    assign ring_write[c]  = !rst_n || (record_valid && (record_ctx == CTX_W'(c)));
    assign setup_write[c] = !rst_n || (record_valid && (record_kind == OP_SETUP)
                                       && (record_ctx == CTX_W'(c)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      record_accept  <= 1'b0;
      record_discard <= 1'b0;
    end else begin
      record_valid   <= op_valid;
      record_accept  <= accept;
      record_discard <= discard;
    end
  end

  always_ff @(posedge clk) begin
    record_kind  <= op_kind;
    record_ctx   <= op_ctx;
    record_ring  <= ring_next;
    record_setup <= setup_next;
  end

  // TOKENS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid   <= 1'b0;
      token_enqueue <= 1'b0;
    end else begin
      token_valid   <= arrival_op;
      token_enqueue <= accept || discard;
    end
  end

  always_ff @(posedge clk) begin
    token_ctx   <= op_ctx;
    token_sram  <= arrival.sram;
    token_base  <= setup_now.base;
    token_block <= ring_now.write_at.block;
    token_word  <= ring_now.write_at.word;
    token_index <= op_index;
    ahead_row   <= row_after;
    beyond_row  <= row_beyond;
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_send <= 1'b0;
    end else begin
      commit_send <= visit_op && send;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_op) begin
      commit_count    <= count;
      commit_offset   <= offset_now;
      commit_words    <= (take_7 ? 4'd7 : 4'd6) + 4'(offset_next != '0);
      commit_block    <= late_discard ? read_plus[1].block : snap_ring.read_at.block;
      commit_word     <= late_discard ? read_plus[1].word : snap_ring.read_at.word;
      commit_base     <= snap_setup.base;
      commit_size     <= snap_setup.size;
      commit_sequence <= snap_ring.serial;
    end
  end

  // SETUP READS
  // Table reads own the setup multiplexer in their pulse cycle, so they are always
  // answered from its register. A visit read that meets one slips by a cycle.
  logic               setup_slip;
  logic [CTX_W-1:0]   setup_slip_ctx;
  logic [CTX_W-1:0]   read_ctx;
  logic [SETUP_W-1:0] read_setup;
  setup_t             read_setup_q;
  logic               answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_slip  <= 1'b0;
      setup_valid <= 1'b0;
      answer      <= 1'b0;
    end else begin
      setup_slip  <= setup_read && tbl_read;
      setup_valid <= (setup_read && !tbl_read) || setup_slip;
      answer      <= tbl_read && table_hit;
    end
  end

  always_ff @(posedge clk) begin
    setup_slip_ctx <= setup_read_ctx;
  end

  always_comb begin
    if (tbl_read) begin
      read_ctx = tbl_addr[CTX_W-1:0];
    end else if (setup_slip) begin
      read_ctx = setup_slip_ctx;
    end else begin
      read_ctx = setup_read_ctx;
    end
  end

  always_comb begin
    read_setup = '0;
    for (int c = 0; c < N_CTX; c++) begin
      read_setup = read_setup | (setup_q[c] & {SETUP_W{read_ctx == CTX_W'(c)}});
    end
  end

  always_ff @(posedge clk) begin
    read_setup_q <= read_setup;
  end

  assign setup_port = read_setup_q.port;
  assign setup_dest = read_setup_q.dest;
  assign setup_size = read_setup_q.size;

  function automatic logic [31:0] setup_word(input setup_t value);
    logic [31:0] word;
    word        = '0;
    word[31]    = value.enable;
    word[27:24] = value.port;
    word[22:16] = value.dest;
    word[14:8]  = value.base;
    word[6:0]   = value.size;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || !answer) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= setup_word(read_setup_q);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop_unprov  <= 1'b0;
      ev_drop_ring    <= 1'b0;
      ev_discard_wait <= 1'b0;
      ev_underrun     <= 1'b0;
      ev_cell_sent    <= 1'b0;
    end else begin
      ev_drop_unprov  <= drop_unprov;
      ev_drop_ring    <= drop_ring;
      ev_discard_wait <= discard;
      ev_underrun     <= underrun;
      ev_cell_sent    <= visit_op && send;
    end
  end

  // CHECKS
  ring_limit: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !(op_valid && context_ok && setup_next.enable)
    || (32'(ring_next.space) <= RING_WORDS_PER_TS * 32'(setup_next.size)));

  // The pending setup register feeds the flops until the write has left the lane.
  setup_spacing: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !(tbl_write && table_hit)
    || !(setup_pending || (issue_valid && (issue_kind == OP_SETUP))
         || (op_valid && (op_kind == OP_SETUP)) || (record_valid && (record_kind == OP_SETUP))));

  accept_space: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !accept || (ring_now.space != '0));

endmodule
