// Ingress path of the partition: demapper words into context rings and out as cells.
module ingress_path
  import sar_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rx_clk,
  input  logic               rx_rst_n,
  input  logic               fab_rst_n_raw,
  input  logic               test_mode,

  // DEMAPPER
  input  logic [127:0]       demap_data,
  input  logic [CTX_W-1:0]   demap_ctx,
  input  logic               demap_valid,

  // CELLS
  input  logic               slot_sync,
  output logic [127:0]       cell_data,
  output logic               cell_first,
  output logic               cell_valid,

  // CONFIGURATION TABLE
  input  logic               tbl_write,
  input  logic               tbl_read,
  input  logic [9:0]         tbl_addr,
  input  logic [31:0]        tbl_wdata,
  output logic [31:0]        tbl_rdata,

  // EVENTS
  output logic [1:0]         ev_in_words,
  output logic               ev_in_drop_unprov,
  output logic               ev_in_drop_ring,
  output logic               ev_in_discard_wait,
  output logic               ev_in_underrun,
  output logic               ev_cell_sent,
  output logic [15:0]        rx_drop_gray
);

  localparam int INDEX_W   = 5;   // 32-word crossing FIFO
  localparam int SPACE_W   = $clog2(RING_WORDS_PER_TS * N_TS + 1);
  localparam int LIMIT_W   = SPACE_W + 2;

  // CROSSING
  logic               word_valid;
  logic [CTX_W-1:0]   word_ctx;
  logic [INDEX_W-1:0] word_index;
  logic               word_take;
  logic               word_flush;
  logic [(1<<INDEX_W)-1:0] release_select;
  logic [127:0]       release_data;
  logic               release_word;

  ingress_cdc #(
    .INDEX_W (INDEX_W)
  ) u_cdc (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_rst_n_raw (fab_rst_n_raw),
    .test_mode     (test_mode),
    .demap_data    (demap_data),
    .demap_ctx     (demap_ctx),
    .demap_valid   (demap_valid),
    .rx_drop_gray  (rx_drop_gray),
    .word_valid    (word_valid),
    .word_ctx      (word_ctx),
    .word_index    (word_index),
    .word_take     (word_take),
    .word_flush    (word_flush),
    .release_select (release_select),
    .release_data  (release_data),
    .release_word  (release_word)
  );

  // CONTEXT TABLE
  logic                      arrival_hold;
  logic                      token_valid;
  logic                      token_enqueue;
  logic [1:0]                token_sram;
  logic [TS_W-1:0]           token_base;
  logic [TS_W-1:0]           token_block;
  logic [3:0]                token_word;
  logic [INDEX_W-1:0]        token_index;
  logic [BUF_ADDR_W-1:0]     ahead_row;
  logic [1:0]                ahead_turn;
  logic [BUF_ADDR_W-1:0]     beyond_row;
  logic [1:0]                beyond_turn;
  logic                      setup_read;
  logic [CTX_W-1:0]          setup_read_ctx;
  logic                      setup_valid;
  logic [PORT_W-1:0]         setup_port;
  logic [CTX_W-1:0]          setup_dest;
  logic [TS_W-1:0]           setup_size;
  logic                      visit_valid;
  logic [CTX_W-1:0]          visit_ctx;
  logic [3:0][LIMIT_W-1:0]   visit_limit;
  logic                      commit_send;
  logic [COUNT_W-1:0]        commit_count;
  logic [3:0]                commit_offset;
  logic [3:0]                commit_words;
  logic [TS_W-1:0]           commit_block;
  logic [3:0]                commit_word;
  logic [TS_W-1:0]           commit_base;
  logic [TS_W-1:0]           commit_size;
  logic [SEQ_W-1:0]          commit_sequence;
  logic [31:0]               table_rdata;
  logic [31:0]               calendar_rdata;

  ingress_context_table #(
    .INDEX_W (INDEX_W)
  ) u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .word_valid      (word_valid),
    .word_ctx        (word_ctx),
    .word_index      (word_index),
    .word_flush      (word_flush),
    .word_take       (word_take),
    .arrival_hold    (arrival_hold),
    .token_valid     (token_valid),
    .token_enqueue   (token_enqueue),
    .token_sram      (token_sram),
    .token_base      (token_base),
    .token_block     (token_block),
    .token_word      (token_word),
    .token_index     (token_index),
    .ahead_row       (ahead_row),
    .ahead_turn      (ahead_turn),
    .beyond_row      (beyond_row),
    .beyond_turn     (beyond_turn),
    .setup_read      (setup_read),
    .setup_read_ctx  (setup_read_ctx),
    .setup_valid     (setup_valid),
    .setup_port      (setup_port),
    .setup_dest      (setup_dest),
    .setup_size      (setup_size),
    .visit_valid     (visit_valid),
    .visit_ctx       (visit_ctx),
    .visit_limit     (visit_limit),
    .commit_send     (commit_send),
    .commit_count    (commit_count),
    .commit_offset   (commit_offset),
    .commit_words    (commit_words),
    .commit_block    (commit_block),
    .commit_word     (commit_word),
    .commit_base     (commit_base),
    .commit_size     (commit_size),
    .commit_sequence (commit_sequence),
    .tbl_write       (tbl_write),
    .tbl_read        (tbl_read),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (table_rdata),
    .ev_drop_unprov  (ev_in_drop_unprov),
    .ev_drop_ring    (ev_in_drop_ring),
    .ev_discard_wait (ev_in_discard_wait),
    .ev_underrun     (ev_in_underrun),
    .ev_cell_sent    (ev_cell_sent)
  );

  // RING BUFFER
  logic [2:0]                read_on;
  logic [BUF_ADDR_W-1:0]     read_addr;
  logic [2:0][127:0]         read_data;
  logic                      pool_read;
  logic [127:0]              pool_data;
  logic [BUF_ADDR_W-1:0]     turn_row;
  logic [1:0]                turn_of_row;

  ctx_buffer #(
    .INDEX_W (INDEX_W)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .token_valid   (token_valid),
    .token_enqueue (token_enqueue),
    .token_sram    (token_sram),
    .token_base    (token_base),
    .token_block   (token_block),
    .token_word    (token_word),
    .token_index   (token_index),
    .arrival_hold  (arrival_hold),
    .ahead_row     (ahead_row),
    .ahead_turn    (ahead_turn),
    .beyond_row    (beyond_row),
    .beyond_turn   (beyond_turn),
    .turn_row      (turn_row),
    .turn_of_row   (turn_of_row),
    .release_select (release_select),
    .release_data  (release_data),
    .release_word  (release_word),
    .read_on       (read_on),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .pool_read     (pool_read),
    .pool_data     (pool_data),
    .ev_in_words   (ev_in_words)
  );

  // CALENDAR
  logic               visit_request;
  logic [CTX_W-1:0]   visit_request_ctx;
  logic               abort;

  ingress_calendar u_calendar (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .slot_sync         (slot_sync),
    .visit_request     (visit_request),
    .visit_request_ctx (visit_request_ctx),
    .abort             (abort),
    .tbl_write         (tbl_write),
    .tbl_read          (tbl_read),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rdata         (calendar_rdata)
  );

  // CELLS
  cell_builder u_builder (
    .clk               (clk),
    .rst_n             (rst_n),
    .visit_request     (visit_request),
    .visit_request_ctx (visit_request_ctx),
    .abort             (abort),
    .setup_read        (setup_read),
    .setup_read_ctx    (setup_read_ctx),
    .setup_valid       (setup_valid),
    .setup_port        (setup_port),
    .setup_dest        (setup_dest),
    .setup_size        (setup_size),
    .visit_valid       (visit_valid),
    .visit_ctx         (visit_ctx),
    .visit_limit       (visit_limit),
    .commit_send       (commit_send),
    .commit_count      (commit_count),
    .commit_offset     (commit_offset),
    .commit_words      (commit_words),
    .commit_block      (commit_block),
    .commit_word       (commit_word),
    .commit_base       (commit_base),
    .commit_size       (commit_size),
    .commit_sequence   (commit_sequence),
    .read_on           (read_on),
    .read_addr         (read_addr),
    .read_data         (read_data),
    .pool_read         (pool_read),
    .pool_data         (pool_data),
    .turn_row          (turn_row),
    .turn_of_row       (turn_of_row),
    .cell_data         (cell_data),
    .cell_first        (cell_first),
    .cell_valid        (cell_valid)
  );

  assign tbl_rdata = table_rdata | calendar_rdata;

endmodule
