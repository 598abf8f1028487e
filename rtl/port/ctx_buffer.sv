// Context ring buffer in three SRAMs, with a shared write pool that the cell reads also search.
module ctx_buffer
  import sar_pkg::*;
#(
  parameter  int INDEX_W = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // WORD TOKENS
  input  logic                   token_valid,
  input  logic                   token_enqueue,
  input  logic [1:0]             token_sram,
  input  logic [TS_W-1:0]        token_base,
  input  logic [TS_W-1:0]        token_block,
  input  logic [3:0]             token_word,
  input  logic [INDEX_W-1:0]     token_index,
  output logic                   arrival_hold,   // take no arrival into the lane this cycle

  // ROW TURNS
  input  logic [BUF_ADDR_W-1:0]  ahead_row,
  output logic [1:0]             ahead_turn,
  input  logic [BUF_ADDR_W-1:0]  beyond_row,
  output logic [1:0]             beyond_turn,
  input  logic [BUF_ADDR_W-1:0]  turn_row,
  output logic [1:0]             turn_of_row,

  // WORD DATA
  output logic [(1<<INDEX_W)-1:0] release_select,
  input  logic [127:0]           release_data,
  output logic                   release_word,

  // CELL READS
  input  logic [2:0]             read_on,   // one-hot SRAM of the cell read
  input  logic [BUF_ADDR_W-1:0]  read_addr,
  output logic [2:0][127:0]      read_data,
  output logic                   pool_read,   // pool_data replaces the read data
  output logic [127:0]           pool_data,

  // EVENTS
  output logic [1:0]             ev_in_words
);

  localparam int POOL      = 48;
  localparam int POOL_W    = $clog2(POOL);

  // An arrival that the lane takes is counted in the pool 4 cycles later, and the 3 taken
  // before it may not be counted yet. Within the demapper's burst rule the hold is never
  // reached. It keeps a word from finding the pool full on input that breaks the rule, so
  // that such words wait in the ingress FIFO and are counted there if it overflows.
  localparam int IN_FLIGHT = 3;
  localparam int POOL_HOLD = POOL - IN_FLIGHT;

  // ADDRESS STAGE
  // Ring word p of block t is at address 3t + p/3, the row of words 3(p/3) to 3(p/3) + 2.
  // A row's words lie in consecutive SRAMs from its turn, the SRAM of its first word.
  logic                  place_valid;
  logic                  place_enqueue;
  logic                  place_start;
  logic [1:0]            place_sram;
  logic [TS_W-1:0]       place_block;
  logic [1:0]            place_third;
  logic [(1<<INDEX_W)-1:0] place_select;   // one-hot FIFO entry
  logic [BUF_ADDR_W-1:0] place_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid   <= 1'b0;
      place_enqueue <= 1'b0;
    end else begin
      place_valid   <= token_valid;
      place_enqueue <= token_valid && token_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    place_sram  <= token_sram;
    place_start <= (token_word == 4'd0) || (token_word == 4'd3) || (token_word == 4'd6);
    place_block <= token_base + token_block;
    place_select <= (1 << INDEX_W)'(1) << token_index;
    if (token_word >= 4'd6) begin
      place_third <= 2'd2;
    end else if (token_word >= 4'd3) begin
      place_third <= 2'd1;
    end else begin
      place_third <= 2'd0;
    end
  end

  assign place_addr = {place_block, 1'b0} + BUF_ADDR_W'(place_block) + BUF_ADDR_W'(place_third);

  assign release_select = place_select;
  assign release_word  = place_valid;

  // ROW TURNS
  // Recorded at each row start, read by the lane for the next row start and by the cell
  // reads. Addresses past the ring rows hold no record and read as turn 0. The reset
  // clears the record, because a row start next to a visit keeps the recorded turn.
  localparam int RING_ROWS = RING_WORDS_PER_TS / 3 * N_TS;

  logic [RING_ROWS-1:0][1:0]          row_turn;
  logic [(1 << BUF_ADDR_W)-1:0][1:0]   turn_view;

  assign turn_view = {{((1 << BUF_ADDR_W) - RING_ROWS){2'd0}}, row_turn};

  // The record is written a cycle after the place stage, from registers, because its
  // enables fan out to every row. Its next lane or cell read comes several cycles later.
  logic                  turn_write;
  logic [BUF_ADDR_W-1:0] turn_write_row;
  logic [1:0]            turn_write_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_write <= 1'b0;
    end else begin
      turn_write <= place_enqueue && place_start && (place_addr < BUF_ADDR_W'(RING_ROWS));
    end
  end

  always_ff @(posedge clk) begin
    turn_write_row  <= place_addr;
    turn_write_sram <= place_sram;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_turn <= '0;
    end else if (turn_write) begin
      row_turn[turn_write_row] <= turn_write_sram;
    end
  end

  assign ahead_turn  = turn_view[ahead_row];
  assign beyond_turn = turn_view[beyond_row];
  assign turn_of_row = turn_view[turn_row];

  // WRITE POOL
  // Words wait for their SRAM in one pool of entries shared by the three SRAMs, so a word
  // for a busy SRAM never holds back a word for another one. Each SRAM keeps its entries
  // in a linked list in the order of the words and writes from its list's head in every
  // cycle that the cell read leaves it.
  logic [2:0]                  push;
  logic [2:0]                  read_hit;
  logic [2:0]                  write_go;
  logic [POOL-1:0]             pool_free;
  logic [POOL_W-1:0]           alloc;
  logic [POOL_W:0]             reserved;      // entries taken or on the way
  logic [BUF_ADDR_W-1:0]       pool_addr  [POOL];
  logic [1:0]                  pool_sram  [POOL];
  logic [127:0]                pool_entry [POOL];
  logic [POOL_W-1:0]           pool_next  [POOL];
  logic [2:0][POOL_W-1:0]      list_head;
  logic [2:0][POOL_W-1:0]      list_tail;
  logic [2:0][POOL_W:0]        list_count;
  logic [2:0][BUF_ADDR_W-1:0]  head_addr;
  logic [2:0][127:0]           head_data;
  logic [2:0][POOL_W-1:0]      head_next;
  logic [2:0][BUF_ADDR_W-1:0]  sram_addr;
  logic [2:0]                  sram_req;
  logic [2:0]                  sram_write;

  // Lowest free entry
  always_comb begin
    alloc = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (pool_free[e]) begin
        alloc = POOL_W'(e);
      end
    end
  end

  for (genvar e = 0; e < POOL; e++) begin : g_entry
    logic entry_clk;

    sar_clock_gate u_gate (
      .clk       (clk),
      .enable    (place_enqueue && (alloc == POOL_W'(e))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    logic [BUF_ADDR_W-1:0] entry_addr;
    logic [1:0]            entry_sram;
    logic [127:0]          entry_data;

    always_ff @(posedge entry_clk) begin
      entry_addr <= place_addr;
      entry_sram <= place_sram;
      entry_data <= release_data;
    end

    assign pool_addr[e]  = entry_addr;
    assign pool_sram[e]  = entry_sram;
    assign pool_entry[e] = entry_data;
  end

  // POOL SEARCH
  // A visit counts every accepted word, so a cell read can find its word still waiting in
  // the pool. The read's SRAM does not write in that cycle, and its head selection takes
  // the matching entry instead. A slot can take a new word while its old one still waits,
  // after a discard or a new enable, so each new entry retires any older entry of its slot
  // from the search. The older one is still written, ahead of the new one.
  logic [POOL-1:0] pool_live;   // holds the newest word of its slot
  logic [POOL-1:0] pool_match;
  logic [POOL-1:0] superseded;

  always_comb begin
    for (int e = 0; e < POOL; e++) begin
      pool_match[e] = pool_live[e] && (pool_addr[e] == read_addr) && read_on[pool_sram[e]];
      superseded[e] = place_enqueue && (pool_addr[e] == place_addr) && (pool_sram[e] == place_sram);
    end
  end

  logic [POOL-1:0] freed;

  always_comb begin
    freed = '0;
    for (int q = 0; q < 3; q++) begin
      if (write_go[q]) begin
        freed[list_head[q]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_free <= '1;
      pool_live <= '0;
      reserved  <= '0;
    end else begin
      pool_free <= (pool_free & ~(POOL'(place_enqueue) << alloc)) | freed;
      pool_live <= (pool_live & ~superseded & ~freed) | (POOL'(place_enqueue) << alloc);
      reserved  <= reserved + (POOL_W + 1)'(token_valid && token_enqueue)
                 - (POOL_W + 1)'(write_go[0]) - (POOL_W + 1)'(write_go[1])
                 - (POOL_W + 1)'(write_go[2]);
    end
  end

  // LISTS
  // A push links the new entry behind the tail, or starts the list when it is empty or
  // its last entry is written in the same cycle. The cell read owns its SRAM.
  logic [2:0] link;

  for (genvar q = 0; q < 3; q++) begin : g_list
    assign push[q]     = place_enqueue && (place_sram == 2'(q));
    assign read_hit[q] = read_on[q];
    assign write_go[q] = !read_hit[q] && (list_count[q] != '0);
    assign link[q]     = push[q] && (list_count[q] > ((POOL_W + 1)'(write_go[q])));

    logic [POOL-1:0] data_pick;

    always_comb begin
      head_addr[q] = '0;
      head_data[q] = '0;
      head_next[q] = '0;
      for (int e = 0; e < POOL; e++) begin
        data_pick[e] = read_hit[q] ? pool_match[e] : (list_head[q] == POOL_W'(e));
        head_addr[q] = head_addr[q] | (pool_addr[e] & {BUF_ADDR_W{list_head[q] == POOL_W'(e)}});
        head_data[q] = head_data[q] | (pool_entry[e] & {128{data_pick[e]}});
        head_next[q] = head_next[q] | (pool_next[e] & {POOL_W{list_head[q] == POOL_W'(e)}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_count[q] <= '0;
      end else begin
        list_count[q] <= list_count[q] + (POOL_W + 1)'(push[q]) - (POOL_W + 1)'(write_go[q]);
      end
    end

    always_ff @(posedge clk) begin
      if (push[q]) begin
        list_tail[q] <= alloc;
      end
      if (push[q] && !link[q]) begin
        list_head[q] <= alloc;
      end else if (write_go[q]) begin
        list_head[q] <= head_next[q];
      end
    end

    assign sram_addr[q]  = read_hit[q] ? read_addr : head_addr[q];
    assign sram_req[q]   = read_hit[q] || write_go[q];
    assign sram_write[q] = write_go[q];
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (link[q]) begin
        pool_next[list_tail[q]] <= alloc;
      end
    end
  end

  // SRAMS
  sar_sram_256x128 u_sram0 (
    .clk   (clk),
    .req   (sram_req[0]),
    .write (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (head_data[0]),
    .rdata (read_data[0])
  );

  sar_sram_256x128 u_sram1 (
    .clk   (clk),
    .req   (sram_req[1]),
    .write (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (head_data[1]),
    .rdata (read_data[1])
  );

  sar_sram_256x128 u_sram2 (
    .clk   (clk),
    .req   (sram_req[2]),
    .write (sram_write[2]),
    .addr  (sram_addr[2]),
    .wdata (head_data[2]),
    .rdata (read_data[2])
  );

  // POOL READS
  // Aligned with the SRAMs' read data, one cycle after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_read <= 1'b0;
    end else begin
      pool_read <= |pool_match;
    end
  end

  always_ff @(posedge clk) begin
    if (|pool_match) begin
      pool_data <= (head_data[0] & {128{read_hit[0]}})
                 | (head_data[1] & {128{read_hit[1]}})
                 | (head_data[2] & {128{read_hit[2]}});
    end
  end

  assign arrival_hold = reserved >= (POOL_W + 1)'(POOL_HOLD);

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_in_words <= '0;
    end else begin
      ev_in_words <= 2'(write_go[0]) + 2'(write_go[1]) + 2'(write_go[2]);
    end
  end

  // CHECKS
  pool_overflow: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !place_enqueue || (pool_free != '0));

  pool_reserve: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !(token_valid && token_enqueue) || (reserved < (POOL_W + 1)'(POOL))
    || (|write_go));

  pool_read_unique: assert property (@(posedge clk)
    (rst_n !== 1'b1) || $onehot0(pool_match));

endmodule
