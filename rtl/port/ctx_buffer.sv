// Context ring buffer in three SRAMs, with a write queue per SRAM and in-order commit of written words.
module ctx_buffer
  import sar_pkg::*;
#(
  parameter  int INDEX_W   = 4,
  localparam int PENDING_W = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // WORD TOKENS
  input  logic                   token_valid,
  input  logic                   token_enqueue,
  input  logic [CTX_W-1:0]       token_ctx,
  input  logic [1:0]             token_sram,
  input  logic [TS_W-1:0]        token_base,
  input  logic [TS_W-1:0]        token_block,
  input  logic [3:0]             token_word,
  input  logic [INDEX_W-1:0]     token_index,
  output logic                   arrival_hold,   // take no arrival into the lane this cycle

  // ROW TURNS
  input  logic [BUF_ADDR_W-1:0]  ahead_row,
  output logic [1:0]             ahead_turn,
  input  logic [BUF_ADDR_W-1:0]  turn_row,
  output logic [1:0]             turn_of_row,

  // WORD DATA
  output logic [(1<<INDEX_W)-1:0] release_select,
  input  logic [127:0]           release_data,
  output logic                   release_word,

  // PENDING WORDS
  input  logic [CTX_W-1:0]       pending_ctx,
  output logic [PENDING_W-1:0]   pending_count,

  // CALENDAR PAGE WORDS
  input  logic [1:0]             page_read,
  input  logic [BUF_ADDR_W-1:0]  page_read_addr,
  input  logic [1:0]             page_write_plan,
  input  logic [1:0]             page_write,
  input  logic [BUF_ADDR_W-1:0]  page_write_addr,
  input  logic [127:0]           page_wdata,

  // CELL READS
  input  logic [2:0]             read_on,   // one-hot SRAM of the cell read
  input  logic [BUF_ADDR_W-1:0]  read_addr,
  output logic [2:0][127:0]      read_data,

  // EVENTS
  output logic [1:0]             ev_in_words
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);
  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_W     = $clog2(ORDER_DEPTH);

  // An arrival that the lane takes is counted in its queue 4 cycles later, and the 3 taken
  // before it may not be counted yet, so the lane takes arrivals only while every queue
  // has room for 4 more words. A word therefore never finds its queue full.
  localparam int IN_FLIGHT   = 3;
  localparam int QUEUE_HOLD  = QUEUE_DEPTH - IN_FLIGHT;
  localparam int ORDER_HOLD  = ORDER_DEPTH - IN_FLIGHT;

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
  assign turn_of_row = turn_view[turn_row];

  // WRITE QUEUES
  logic [2:0]                  push;
  logic [2:0]                  read_hit;
  logic [2:0]                  page_read_hit;
  logic [2:0]                  page_plan_hit;
  logic [2:0]                  page_write_hit;
  logic [2:0]                  write_go;
  logic [2:0]                  token_hit;
  logic [2:0][QUEUE_W-1:0]     queue_head;
  logic [2:0][QUEUE_W-1:0]     queue_tail;
  logic [2:0][QUEUE_W:0]       queue_count;
  logic [2:0][QUEUE_W:0]       reserved;      // queued or on the way
  logic [2:0]                  queue_hold;
  logic [BUF_ADDR_W-1:0]       queue_addr  [3][QUEUE_DEPTH];
  logic [127:0]                queue_data  [3][QUEUE_DEPTH];
  logic [2:0][BUF_ADDR_W-1:0]  sram_addr;
  logic [2:0]                  sram_req;
  logic [2:0]                  sram_write;
  logic [2:0][127:0]           sram_wdata;

  for (genvar q = 0; q < 3; q++) begin : g_queue
    assign push[q]      = place_enqueue && (place_sram == 2'(q));
    assign token_hit[q] = token_valid && token_enqueue && (token_sram == 2'(q));
    assign read_hit[q]       = read_on[q];
    assign page_read_hit[q]  = (q < 2) ? page_read[q % 2] : 1'b0;
    assign page_plan_hit[q]  = (q < 2) ? page_write_plan[q % 2] : 1'b0;
    assign page_write_hit[q] = (q < 2) ? page_write[q % 2] : 1'b0;
    assign write_go[q]       = !read_hit[q] && !page_read_hit[q] && !page_plan_hit[q]
                            && (queue_count[q] != '0);

    // A word is reserved in its queue when the lane accepts it, two cycles before the push.
    assign queue_hold[q] = reserved[q] >= (QUEUE_W + 1)'(QUEUE_HOLD);

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic entry_clk;

      sar_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[q] && (queue_tail[q] == QUEUE_W'(e))),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      logic [BUF_ADDR_W-1:0] entry_addr;
      logic [127:0]          entry_data;

      always_ff @(posedge entry_clk) begin
        entry_addr <= place_addr;
        entry_data <= release_data;
      end

      assign queue_addr[q][e] = entry_addr;
      assign queue_data[q][e] = entry_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head[q]  <= '0;
        queue_tail[q]  <= '0;
        queue_count[q] <= '0;
        reserved[q]    <= '0;
      end else begin
        if (push[q]) begin
          queue_tail[q] <= queue_tail[q] + 1'b1;
        end
        if (write_go[q]) begin
          queue_head[q] <= queue_head[q] + 1'b1;
        end
        queue_count[q] <= queue_count[q] + (QUEUE_W + 1)'(push[q]) - (QUEUE_W + 1)'(write_go[q]);
        reserved[q]    <= reserved[q] + (QUEUE_W + 1)'(token_hit[q]) - (QUEUE_W + 1)'(write_go[q]);
      end
    end

    // The cell read owns its SRAM. The calendar takes only a port that the cell read leaves
    // free, and a planned calendar write holds the queue off for the cycle.
    always_comb begin
      if (read_hit[q]) begin
        sram_addr[q] = read_addr;
      end else if (page_read_hit[q]) begin
        sram_addr[q] = page_read_addr;
      end else if (page_plan_hit[q]) begin
        sram_addr[q] = page_write_addr;
      end else begin
        sram_addr[q] = queue_addr[q][queue_head[q]];
      end
    end

    assign sram_wdata[q] = page_plan_hit[q] ? page_wdata : queue_data[q][queue_head[q]];
    assign sram_req[q]   = read_hit[q] || page_read_hit[q] || page_write_hit[q] || write_go[q];
    assign sram_write[q] = page_write_hit[q] || write_go[q];
  end

  // SRAMS
  sar_sram_256x128 u_sram0 (
    .clk   (clk),
    .req   (sram_req[0]),
    .write (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (read_data[0])
  );

  sar_sram_256x128 u_sram1 (
    .clk   (clk),
    .req   (sram_req[1]),
    .write (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (read_data[1])
  );

  sar_sram_256x128 u_sram2 (
    .clk   (clk),
    .req   (sram_req[2]),
    .write (sram_write[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (read_data[2])
  );

  // COMMIT ORDER
  // Words of one context may be written out of order across the SRAMs, so a word only
  // counts as written once every older word has been written.
  logic [CTX_W-1:0]   order_ctx  [ORDER_DEPTH];
  logic [1:0]         order_sram [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] order_valid;
  logic [ORDER_W-1:0] order_head;
  logic [ORDER_W-1:0] order_tail;
  logic [ORDER_W:0]   order_count;
  logic [2:0][ORDER_W:0] written;   // written, not yet retired
  logic [1:0]         retire_sram;
  logic               retire_written;
  logic               order_push;
  logic               retire;

  assign order_push  = token_valid && token_enqueue;
  assign retire_sram = order_sram[order_head];

  // SRAM number 3 names no SRAM and finds nothing written
  always_comb begin
    retire_written = 1'b0;
    for (int q = 0; q < 3; q++) begin
      retire_written = retire_written || ((retire_sram == 2'(q)) && (written[q] != '0));
    end
  end

  assign retire       = order_valid[order_head] && retire_written;
  assign arrival_hold = (|queue_hold) || (order_count >= (ORDER_W + 1)'(ORDER_HOLD));

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_ctx[order_tail]  <= token_ctx;
      order_sram[order_tail] <= token_sram;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= '0;
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_valid[order_tail] <= 1'b1;
        order_tail <= order_tail + 1'b1;
      end
      if (retire) begin
        order_valid[order_head] <= 1'b0;
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + (ORDER_W + 1)'(order_push) - (ORDER_W + 1)'(retire);
    end
  end

  for (genvar q = 0; q < 3; q++) begin : g_written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[q] <= '0;
      end else begin
        written[q] <= written[q] + (ORDER_W + 1)'(write_go[q])
                    - (ORDER_W + 1)'(retire && (retire_sram == 2'(q)));
      end
    end
  end

  // PENDING COUNT
  // Words of the visited context not yet retired, counted one cycle after the query.
  logic [ORDER_DEPTH:0] pending_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      pending_match[i] <= order_valid[i] && (order_ctx[i] == pending_ctx);
    end
    pending_match[ORDER_DEPTH] <= order_push && (token_ctx == pending_ctx);
  end

  logic [PENDING_W-1:0] pending_total;

  always_comb begin
    pending_total = '0;
    for (int i = 0; i <= ORDER_DEPTH; i++) begin
      pending_total = pending_total + PENDING_W'(pending_match[i]);
    end
  end

  always_ff @(posedge clk) begin
    pending_count <= pending_total;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_in_words <= '0;
    end else begin
      ev_in_words <= 2'(write_go[0]) + 2'(write_go[1]) + 2'(write_go[2]);
    end
  end

  // CHECKS
  for (genvar q = 0; q < 3; q++) begin : g_check
    page_port_free: assert property (@(posedge clk)
      (rst_n !== 1'b1) || !(read_hit[q] && (page_read_hit[q] || page_write_hit[q])));

    queue_overflow: assert property (@(posedge clk)
      (rst_n !== 1'b1) || !push[q] || (queue_count[q] < (QUEUE_W + 1)'(QUEUE_DEPTH)));

    reserve_room: assert property (@(posedge clk)
      (rst_n !== 1'b1) || !token_hit[q] || (reserved[q] < (QUEUE_W + 1)'(QUEUE_DEPTH))
      || write_go[q]);
  end

  order_overflow: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !order_push || (order_count < (ORDER_W + 1)'(ORDER_DEPTH)));

endmodule
