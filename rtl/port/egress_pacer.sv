// Egress pacer: per-context second-order modulator with its state in the register file.
module egress_pacer
  import sar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  output logic                 ready,

  // CALENDAR ENTRY FETCH
  input  logic                 fetch_valid,
  input  logic                 fetch_page,
  input  logic [SLOT_W-1:0]    fetch_slot,

  // CONTEXT LOOKUP
  output logic [CTX_W-1:0]     lookup_ctx,
  input  logic                 lookup_enable,
  input  logic                 lookup_generation,
  input  logic [EG_ADDR_W-1:0] lookup_base,
  input  logic [EG_ADDR_W-1:0] lookup_size,

  // STATE OPERATIONS
  input  logic                 seq_valid,
  input  logic [CTX_W-1:0]     seq_ctx,
  input  logic [SEQ_W-1:0]     seq_number,
  input  logic                 done_valid,
  input  logic [CTX_W-1:0]     done_ctx,
  input  logic [COUNT_W-1:0]   done_count,
  input  logic                 clear_valid,
  input  logic [CTX_W-1:0]     clear_ctx,

  // TABLE BUS
  input  logic                 tbl_write,
  input  logic                 tbl_read,
  input  logic [9:0]           tbl_addr,
  input  logic [7:0]           tbl_wdata_entry,
  output logic [31:0]          tbl_rdata,

  // RELEASE
  output logic                 release_valid,
  output logic [CTX_W-1:0]     release_ctx,
  output logic                 release_generation,
  output logic [EG_ADDR_W:0]   release_start,   // 16-byte unit in the bank pair
  output logic [3:0]           release_words,

  // EVENTS
  output logic                 ev_eg_seq_gap,
  output logic                 ev_eg_underrun
);

  localparam int UNIT_W = EG_ADDR_W + 1;

  // STATE WORD FIELDS
  localparam int EXPECT_LSB = 0;    // expected sequence number
  localparam int KNOWN_BIT  = 16;   // expected number has been set
  localparam int FILL_LSB   = 17;   // committed bytes not yet released
  localparam int READ_LSB   = 31;   // read pointer in 16-byte units
  localparam int E1_LSB     = 41;
  localparam int E2_LSB     = 47;
  localparam int START_BIT  = 53;
  localparam int ERROR_W    = 6;
  localparam int STATE_W    = START_BIT + 1;

  // Calendar pages sit in the top words, eight one-byte entries a word
  localparam int CAL_WORDS  = CAL_ENTRIES / 8;
  localparam int CAL_BASE   = 128 - 2 * CAL_WORDS;

  localparam logic [2:0] PAGE_STAT = 3'b101;  // 0x280
  localparam logic [1:0] PAGE_CAL  = 2'b11;   // 0x300 to 0x3FF

  localparam logic [2:0] OP_CLEAR = 3'd0;
  localparam logic [2:0] OP_CAL   = 3'd1;
  localparam logic [2:0] OP_FETCH = 3'd2;
  localparam logic [2:0] OP_DONE  = 3'd3;
  localparam logic [2:0] OP_SEQ   = 3'd4;

  function automatic logic [CTX_W-1:0] cal_word(input logic page, input logic [3:0] group);
    return CTX_W'(CAL_BASE) + (page ? CTX_W'(CAL_WORDS) : '0) + CTX_W'(group);
  endfunction

  // INPUT QUEUES
  logic                 fetch_empty;
  logic [CTX_W-1:0]     fetch_head_word;
  logic [2:0]           fetch_head_byte;
  logic                 fetch_issue;

  egress_queue #(
    .WIDTH (CTX_W + 3),
    .DEPTH (2)
  ) u_fetch_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (fetch_valid && ready),
    .push_data ({cal_word(fetch_page, fetch_slot[6:3]), fetch_slot[2:0]}),
    .pop       (fetch_issue),
    .head      ({fetch_head_word, fetch_head_byte}),
    .empty     (fetch_empty)
  );

  logic                 visit_push;
  logic [CTX_W-1:0]     visit_push_ctx;
  logic                 visit_empty;
  logic [CTX_W-1:0]     visit_head;
  logic                 visit_issue;

  egress_queue #(
    .WIDTH (CTX_W),
    .DEPTH (2)
  ) u_visit_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (visit_push),
    .push_data (visit_push_ctx),
    .pop       (visit_issue),
    .head      (visit_head),
    .empty     (visit_empty)
  );

  logic                 done_empty;
  logic [CTX_W-1:0]     done_head_ctx;
  logic [COUNT_W-1:0]   done_head_count;
  logic                 done_issue;

  egress_queue #(
    .WIDTH (CTX_W + COUNT_W),
    .DEPTH (4)
  ) u_done_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (done_valid),
    .push_data ({done_ctx, done_count}),
    .pop       (done_issue),
    .head      ({done_head_ctx, done_head_count}),
    .empty     (done_empty)
  );

  logic                 seq_empty;
  logic [CTX_W-1:0]     seq_head_ctx;
  logic [SEQ_W-1:0]     seq_head_number;
  logic                 seq_issue;

  egress_queue #(
    .WIDTH (CTX_W + SEQ_W),
    .DEPTH (4)
  ) u_seq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (seq_valid),
    .push_data ({seq_ctx, seq_number}),
    .pop       (seq_issue),
    .head      ({seq_head_ctx, seq_head_number}),
    .empty     (seq_empty)
  );

  // INITIAL CLEAR
  // Every word is written to zero after reset, so that tables read back as cleared.
  logic                 init_active;
  logic [CTX_W-1:0]     init_addr;
  logic                 clear_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active && clear_issue) begin
      init_active <= init_addr != '1;
      init_addr   <= init_addr + 1'b1;
    end
  end

  assign ready = !init_active;

  // PENDING CLEAR
  logic                 clear_pending;
  logic [CTX_W-1:0]     clear_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_valid) begin
      clear_pending <= 1'b1;
    end else if (clear_issue && !init_active) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_held <= clear_ctx;
    end
  end

  // PENDING CALENDAR WRITE
  logic                 entry_write;
  logic                 entry_pending;
  logic [CTX_W-1:0]     entry_word;
  logic [2:0]           entry_byte;
  logic [7:0]           entry_data;
  logic                 entry_issue;

  assign entry_write = tbl_write && (tbl_addr[9:8] == PAGE_CAL) && (int'(tbl_addr[6:0]) < CAL_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
    end else if (entry_write) begin
      entry_pending <= 1'b1;
    end else if (entry_issue) begin
      entry_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      entry_word <= cal_word(tbl_addr[7], tbl_addr[6:3]);
      entry_byte <= tbl_addr[2:0];
      entry_data <= tbl_wdata_entry;
    end
  end

  // VISIT PIPELINE REGISTERS
  logic                       v1_valid;
  logic [CTX_W-1:0]           v1_ctx;

  logic                       v2_valid;
  logic [CTX_W-1:0]           v2_ctx;
  logic signed [15:0]         v2_level;     // A - T
  logic signed [7:0]          v2_shaping;   // 2 e1 - e2
  logic [3:0]                 v2_limit;     // min(A, 192) in 16-byte words
  logic [EG_PTR_W-1:0]        v2_fill;
  logic [UNIT_W-1:0]          v2_read;
  logic signed [ERROR_W-1:0]  v2_e1;
  logic                       v2_started;
  logic [16:0]                v2_expect;
  logic                       v2_generation;
  logic [EG_ADDR_W-1:0]       v2_base;
  logic [EG_ADDR_W-1:0]       v2_size;

  logic                       v3_valid;
  logic [CTX_W-1:0]           v3_ctx;
  logic signed [16:0]         v3_sum;       // v
  logic                       v3_up_negative;
  logic                       v3_up_high;
  logic [3:0]                 v3_up_words;  // A - T - 8 + 15 in 16-byte words
  logic [3:0]                 v3_limit;
  logic [EG_PTR_W-1:0]        v3_fill;
  logic [UNIT_W-1:0]          v3_read;
  logic signed [ERROR_W-1:0]  v3_e1;
  logic                       v3_started;
  logic [16:0]                v3_expect;
  logic                       v3_generation;
  logic [EG_ADDR_W-1:0]       v3_base;
  logic [EG_ADDR_W-1:0]       v3_size;

  logic                       v4_valid;
  logic [CTX_W-1:0]           v4_ctx;
  logic signed [8:0]          v4_sum;       // v, saturated
  logic [3:0]                 v4_words;     // y in 16-byte words
  logic [EG_PTR_W-1:0]        v4_fill;
  logic [UNIT_W-1:0]          v4_read;
  logic signed [ERROR_W-1:0]  v4_e1;
  logic                       v4_started;
  logic                       v4_underrun;
  logic [16:0]                v4_expect;
  logic                       v4_generation;
  logic [EG_ADDR_W-1:0]       v4_base;
  logic [EG_ADDR_W-1:0]       v4_size;

  logic                       v5_valid;
  logic [CTX_W-1:0]           v5_ctx;
  logic [STATE_W-1:0]         v5_word;

  // A context is locked from its visit's read until the write-back stage
  function automatic logic in_flight(input logic [CTX_W-1:0] ctx);
    return (v1_valid && v1_ctx == ctx) || (v2_valid && v2_ctx == ctx) ||
           (v3_valid && v3_ctx == ctx) || (v4_valid && v4_ctx == ctx);
  endfunction

  // ISSUE
  // Table reads own the register file and the lookup port in their cycle. Visits come
  // next, then operations. No operation issues while a visit is one stage from its
  // write, so the single write port never has two users.
  logic                 stat_read;
  logic                 entry_read;
  logic                 operations_free;
  logic                 done_ready;

  assign stat_read       = tbl_read && (tbl_addr[9:7] == PAGE_STAT) && (int'(tbl_addr[6:0]) < N_CTX);
  assign entry_read      = tbl_read && (tbl_addr[9:8] == PAGE_CAL) && (int'(tbl_addr[6:0]) < CAL_ENTRIES);
  assign lookup_ctx      = visit_head;
  // Visits are two cycles apart at least, for the second release segment. A clear
  // arriving in the issue cycle holds the visit too, since the kills below only
  // see the stages that are already in the pipeline.
  assign visit_issue     = !visit_empty && !tbl_read && !v1_valid && !in_flight(visit_head) &&
                           !(clear_pending && clear_held == visit_head) &&
                           !(clear_valid && clear_ctx == visit_head);
  assign operations_free = !tbl_read && !visit_issue && !v4_valid;
  assign clear_issue     = operations_free && (init_active || clear_pending);
  assign entry_issue     = operations_free && !clear_issue && entry_pending;
  assign fetch_issue     = operations_free && !clear_issue && !entry_pending && !fetch_empty;
  assign done_ready      = !done_empty && !in_flight(done_head_ctx);
  assign done_issue      = operations_free && !clear_issue && !entry_pending && fetch_empty &&
                           done_ready;
  assign seq_issue       = operations_free && !clear_issue && !entry_pending && fetch_empty &&
                           !done_ready && !seq_empty && !in_flight(seq_head_ctx);

  // REGISTER FILE
  logic                 file_read;
  logic [CTX_W-1:0]     file_read_addr;
  logic [63:0]          file_read_data;
  logic                 file_write;
  logic [CTX_W-1:0]     file_write_addr;
  logic [63:0]          file_write_data;

  assign file_read = stat_read || entry_read || visit_issue || entry_issue || fetch_issue ||
                     done_issue || seq_issue;

  always_comb begin
    if (tbl_read) begin
      file_read_addr = stat_read ? tbl_addr[CTX_W-1:0] : cal_word(tbl_addr[7], tbl_addr[6:3]);
    end else if (visit_issue) begin
      file_read_addr = visit_head;
    end else if (entry_issue) begin
      file_read_addr = entry_word;
    end else if (fetch_issue) begin
      file_read_addr = fetch_head_word;
    end else if (done_issue) begin
      file_read_addr = done_head_ctx;
    end else begin
      file_read_addr = seq_head_ctx;
    end
  end

  sar_regfile_128x64 u_state (
    .clk    (clk),
    .read   (file_read),
    .raddr  (file_read_addr),
    .rdata  (file_read_data),
    .write  (file_write),
    .waddr  (file_write_addr),
    .wdata  (file_write_data)
  );

  // WRITE FORWARDING
  // A read in the cycle of a write to the same word returns the old word, so the last
  // write is kept and replaces the read data.
  logic                 last_valid;
  logic [CTX_W-1:0]     last_addr;
  logic [63:0]          last_data;
  logic [CTX_W-1:0]     read_addr;
  logic [63:0]          word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= file_write;
    end
  end

  always_ff @(posedge clk) begin
    last_addr <= file_write_addr;
    last_data <= file_write_data;
    if (file_read) begin
      read_addr <= file_read_addr;
    end
  end

  assign word = (last_valid && last_addr == read_addr) ? last_data : file_read_data;

  // OPERATION STAGE
  logic                 op_valid;
  logic [2:0]           op_kind;
  logic [CTX_W-1:0]     op_ctx;
  logic [COUNT_W-1:0]   op_count;
  logic [SEQ_W-1:0]     op_seq;
  logic [2:0]           op_byte;
  logic [7:0]           op_entry;
  logic                 op_write;
  logic [63:0]          op_word;
  logic                 stat_valid;
  logic                 entry_valid;
  logic [2:0]           entry_read_byte;
  logic [7:0]           fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid    <= 1'b0;
      stat_valid  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      op_valid    <= clear_issue || entry_issue || fetch_issue || done_issue || seq_issue;
      stat_valid  <= stat_read;
      entry_valid <= entry_read;
    end
  end

  always_ff @(posedge clk) begin
    op_count        <= done_head_count;
    op_seq          <= seq_head_number;
    op_entry        <= entry_data;
    entry_read_byte <= tbl_addr[2:0];
    op_byte         <= fetch_issue ? fetch_head_byte : entry_byte;
    if (clear_issue) begin
      op_kind <= OP_CLEAR;
      op_ctx  <= init_active ? init_addr : clear_held;
    end else if (entry_issue) begin
      op_kind <= OP_CAL;
      op_ctx  <= entry_word;
    end else if (fetch_issue) begin
      op_kind <= OP_FETCH;
      op_ctx  <= fetch_head_word;
    end else if (done_issue) begin
      op_kind <= OP_DONE;
      op_ctx  <= done_head_ctx;
    end else begin
      op_kind <= OP_SEQ;
      op_ctx  <= seq_head_ctx;
    end
  end

  always_comb begin
    op_word = word;
    case (op_kind)
      OP_CAL: begin
        // Lane by lane to avoid a part-select write with a variable index
        for (int b = 0; b < 8; b++) begin
          if (op_byte == 3'(b)) begin
            op_word[8 * b +: 8] = op_entry;
          end
        end
      end
      OP_DONE: begin
        op_word[FILL_LSB +: EG_PTR_W] = word[FILL_LSB +: EG_PTR_W] + EG_PTR_W'(op_count);
      end
      OP_SEQ: begin
        op_word[EXPECT_LSB +: SEQ_W] = op_seq + 1'b1;
        op_word[KNOWN_BIT]           = 1'b1;
      end
      default: begin
        op_word = '0;
      end
    endcase
  end

  assign op_write = op_valid && (op_kind != OP_FETCH);

  // FETCHED ENTRY
  assign fetched        = word[8 * op_byte +: 8];
  assign visit_push     = op_valid && (op_kind == OP_FETCH) && fetched[7];
  assign visit_push_ctx = fetched[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_eg_seq_gap <= 1'b0;
    end else begin
      ev_eg_seq_gap <= op_valid && (op_kind == OP_SEQ) && word[KNOWN_BIT] &&
                       (word[EXPECT_LSB +: SEQ_W] != op_seq);
    end
  end

  // STATUS READ
  logic [15:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      if (stat_valid) begin
        read_data <= word[EXPECT_LSB +: SEQ_W];
      end
      if (entry_valid) begin
        read_data[7:0] <= word[8 * entry_read_byte +: 8];
      end
    end
  end

  assign tbl_rdata = {16'b0, read_data};

  // VISIT STAGE 1: LEVEL AGAINST TARGET
  // T = (R - 112) / 2 = 16 size - 56, so A - T = A - 16 size + 56.
  logic [EG_PTR_W-1:0]        fill;
  logic signed [ERROR_W-1:0]  e1;
  logic signed [ERROR_W-1:0]  e2;
  logic signed [15:0]         level;
  logic                       kill1;

  assign fill  = word[FILL_LSB +: EG_PTR_W];
  assign e1    = word[E1_LSB +: ERROR_W];
  assign e2    = word[E2_LSB +: ERROR_W];
  assign level = $signed({2'b0, fill}) - $signed({3'b0, lookup_size, 4'b0}) + 16'sd56;
  assign kill1 = clear_valid && clear_ctx == v1_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
    end else begin
      v1_valid <= visit_issue;
      v2_valid <= v1_valid && lookup_enable && !kill1;
    end
  end

  always_ff @(posedge clk) begin
    v1_ctx     <= visit_head;
    v2_ctx     <= v1_ctx;
    v2_level   <= level;
    v2_shaping <= 8'(2 * e1) - 8'(e2);
    v2_limit   <= (fill >= EG_PTR_W'(192)) ? 4'd12 : fill[7:4];
    v2_fill    <= fill;
    v2_read    <= word[READ_LSB +: UNIT_W];
    v2_e1      <= e1;
    v2_started <= word[START_BIT] || (level >= 16'sd64);
    v2_expect  <= word[EXPECT_LSB +: 17];
    v2_base       <= lookup_base;
    v2_generation <= lookup_generation;
    v2_size    <= lookup_size;
  end

  // VISIT STAGE 2: MODULATOR SUM
  // The bound on the leftover uses A - T - 8 + 15, of which only the words count.
  logic signed [12:0] up;   // in 16-byte words
  logic               kill2;

  assign up    = 13'((17'(v2_level) + 17'sd7) >>> 4);
  assign kill2 = clear_valid && clear_ctx == v2_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v3_valid <= 1'b0;
    end else begin
      v3_valid <= v2_valid && !kill2;
    end
  end

  always_ff @(posedge clk) begin
    v3_ctx     <= v2_ctx;
    v3_sum     <= 17'(v2_level) + 17'(v2_shaping);
    v3_up_negative <= up[12];
    v3_up_high     <= up[11:4] != '0;
    v3_up_words    <= up[3:0];
    v3_limit   <= v2_limit;
    v3_fill    <= v2_fill;
    v3_read    <= v2_read;
    v3_e1      <= v2_e1;
    v3_started <= v2_started;
    v3_expect  <= v2_expect;
    v3_base       <= v2_base;
    v3_generation <= v2_generation;
    v3_size    <= v2_size;
  end

  // VISIT STAGE 3: CLAMP AND QUANTIZE
  // With m below 256, floor(clamp(x, 0, m) / 16) is the smaller of the word counts
  // of x and m, so both y lines need only 4-bit compares.
  logic               negative;
  logic               fits;
  logic [3:0]         down_words;
  logic [3:0]         bound_words;
  logic [3:0]         words;
  logic signed [8:0]  saturated;
  logic               kill3;

  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  assign negative    = v3_sum[16];
  assign down_words  = negative ? 4'd0 :
                       ((v3_sum[15:8] != '0) ? v3_limit : smaller(v3_sum[7:4], v3_limit));
  assign bound_words = v3_up_negative ? 4'd0 :
                       (v3_up_high ? v3_limit : smaller(v3_up_words, v3_limit));
  assign words       = (bound_words > down_words) ? bound_words : down_words;
  // v beyond 9 bits clamps e1 the same way whatever y is
  assign fits        = (v3_sum[16:8] == '0) || (v3_sum[16:8] == '1);
  assign saturated   = fits ? v3_sum[8:0] : (negative ? -9'sd256 : 9'sd255);
  assign kill3       = clear_valid && clear_ctx == v3_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v4_valid <= 1'b0;
    end else begin
      v4_valid <= v3_valid && !kill3;
    end
  end

  always_ff @(posedge clk) begin
    v4_ctx      <= v3_ctx;
    v4_sum      <= saturated;
    v4_words    <= v3_started ? words : 4'd0;
    v4_fill     <= v3_fill;
    v4_read     <= v3_read;
    v4_e1       <= v3_e1;
    v4_started  <= v3_started;
    v4_underrun <= v3_started && (v3_fill[EG_PTR_W-1:4] == '0);
    v4_expect   <= v3_expect;
    v4_base       <= v3_base;
    v4_generation <= v3_generation;
    v4_size     <= v3_size;
  end

  // VISIT STAGE 4: NEW STATE
  logic signed [ERROR_W-1:0] e1_next;
  logic signed [ERROR_W-1:0] e2_next;
  logic signed [9:0]         residue;   // v - y
  logic [UNIT_W:0]           read_sum;
  logic [UNIT_W:0]           read_ring;
  logic [UNIT_W-1:0]         read_next;
  logic [STATE_W-1:0]        word_next;
  logic                      kill4;

  assign residue = 10'(v4_sum) - $signed({2'b0, v4_words, 4'b0});

  always_comb begin
    if (!v4_started) begin
      e1_next = '0;
    end else if (!residue[9] && (residue[8:5] != '0)) begin
      e1_next = 6'sd31;
    end else if (residue[9] && (residue[8:5] != '1)) begin
      e1_next = -6'sd32;
    end else begin
      e1_next = residue[ERROR_W-1:0];
    end
  end

  // e1 stays 0 until the start, so it is already e2's next value
  assign e2_next   = v4_e1;
  assign read_sum  = {1'b0, v4_read} + (UNIT_W + 1)'(v4_words);
  assign read_ring = {1'b0, v4_size, 1'b0};
  assign read_next = (read_sum >= read_ring) ? UNIT_W'(read_sum - read_ring) : read_sum[UNIT_W-1:0];
  assign kill4     = clear_valid && clear_ctx == v4_ctx;

  // RELEASE SEGMENTS
  // A release that passes the ring end goes out as two runs of bank words, the second
  // from the ring base one cycle later, so that the reader never wraps.
  logic [UNIT_W:0]   units_to_end;
  logic [3:0]        first_words;
  logic [3:0]        second_words;
  logic              second_valid;
  logic [EG_ADDR_W-1:0] second_base;

  assign units_to_end = read_ring - {1'b0, v4_read};
  assign first_words  = (units_to_end < (UNIT_W + 1)'(v4_words)) ? units_to_end[3:0] : v4_words;

  always_comb begin
    word_next                            = '0;
    word_next[EXPECT_LSB +: 17]          = v4_expect;
    word_next[FILL_LSB +: EG_PTR_W]      = v4_fill - EG_PTR_W'({v4_words, 4'b0});
    word_next[READ_LSB +: UNIT_W]        = read_next;
    word_next[E1_LSB +: ERROR_W]         = e1_next;
    word_next[E2_LSB +: ERROR_W]         = e2_next;
    word_next[START_BIT]                 = v4_started;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v5_valid       <= 1'b0;
      release_valid  <= 1'b0;
      second_valid   <= 1'b0;
      ev_eg_underrun <= 1'b0;
    end else begin
      v5_valid       <= v4_valid && !kill4;
      release_valid  <= (v4_valid && !kill4 && (v4_words != '0)) || second_valid;
      second_valid   <= v4_valid && !kill4 && (v4_words != first_words);
      ev_eg_underrun <= v4_valid && !kill4 && v4_underrun;
    end
  end

  always_ff @(posedge clk) begin
    v5_ctx       <= v4_ctx;
    v5_word      <= word_next;
    second_words <= v4_words - first_words;
    second_base  <= v4_base;
    if (second_valid) begin
      release_start <= {second_base, 1'b0};
      release_words <= second_words;
    end else begin
      release_ctx        <= v4_ctx;
      release_generation <= v4_generation;
      release_start      <= {v4_base, 1'b0} + v4_read;
      release_words      <= first_words;
    end
  end

  // WRITE PORT
  always_comb begin
    file_write      = v5_valid || op_write;
    file_write_addr = v5_valid ? v5_ctx : op_ctx;
    file_write_data = v5_valid ? 64'(v5_word) : op_word;
  end

  // CHECKS
  single_writer: assert property (@(posedge clk) (rst_n !== 1'b1) || !(v5_valid && op_write));
  entry_accepted: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !entry_write || !entry_pending || entry_issue);
  clear_accepted: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !clear_valid || !clear_pending || clear_issue);

endmodule
