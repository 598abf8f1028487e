// Visit preparation, ring reads and beat assembly of the ingress cells.
module cell_builder
  import sar_pkg::*;
#(
  localparam int SPACE_W   = $clog2(RING_WORDS_PER_TS * N_TS + 1),
  localparam int LIMIT_W   = SPACE_W + 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // CALENDAR
  input  logic                      visit_request,
  input  logic [CTX_W-1:0]          visit_request_ctx,
  input  logic                      abort,

  // CONTEXT TABLE
  output logic                      setup_read,
  output logic [CTX_W-1:0]          setup_read_ctx,
  input  logic                      setup_valid,
  input  logic [PORT_W-1:0]         setup_port,
  input  logic [CTX_W-1:0]          setup_dest,
  input  logic [TS_W-1:0]           setup_size,
  output logic                      visit_valid,
  output logic [CTX_W-1:0]          visit_ctx,
  output logic [3:0][LIMIT_W-1:0]   visit_limit,
  input  logic                      commit_send,
  input  logic [COUNT_W-1:0]        commit_count,
  input  logic [3:0]                commit_offset,
  input  logic [3:0]                commit_words,
  input  logic [TS_W-1:0]           commit_block,
  input  logic [3:0]                commit_word,
  input  logic [TS_W-1:0]           commit_base,
  input  logic [TS_W-1:0]           commit_size,
  input  logic [SEQ_W-1:0]          commit_sequence,

  // RING READS
  output logic [2:0]                read_on,        // one-hot SRAM of this cycle's read
  output logic [BUF_ADDR_W-1:0]     read_addr,
  input  logic [2:0][127:0]         read_data,
  input  logic                      pool_read,
  input  logic [127:0]              pool_data,
  output logic [BUF_ADDR_W-1:0]     turn_row,       // row whose turn the next read takes
  input  logic [1:0]                turn_of_row,

  // CELL PORT
  output logic [127:0]              cell_data,
  output logic                      cell_first,
  output logic                      cell_valid
);

  localparam int FILL_BASE = 7;   // smallest fill in words that can send a cell

  // VISIT PREPARATION
  // Stage 0 is the calendar register (slot start minus 10), stage 2 announces the visit,
  // stage 3 reads the context in the lane and stage 4 commits.
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 stage3_valid;
  logic                 stage4_valid;
  logic                 stage5_valid;
  logic [CTX_W-1:0]     stage1_ctx;
  logic [CTX_W-1:0]     stage2_ctx;
  logic [SPACE_W:0]     stage3_nine;      // 9 x size
  logic [PORT_W-1:0]    header_port;
  logic [CTX_W-1:0]     header_dest;

  assign setup_read     = visit_request;
  assign setup_read_ctx = visit_request_ctx;
  assign visit_valid    = stage2_valid;
  assign visit_ctx      = stage2_ctx;

  // The setup read answers in stage 1, or in stage 2 when it met a table read.
  logic [TS_W-1:0]   held_size;
  logic [PORT_W-1:0] held_port;
  logic [CTX_W-1:0]  held_dest;
  logic [TS_W-1:0]   visit_size;

  always_ff @(posedge clk) begin
    if (setup_valid) begin
      held_size <= setup_size;
      held_port <= setup_port;
      held_dest <= setup_dest;
    end
  end

  assign visit_size = setup_valid ? setup_size : held_size;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= visit_request;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_ctx  <= visit_request_ctx;
    stage2_ctx  <= stage1_ctx;
    stage3_nine <= (SPACE_W + 1)'({visit_size, 3'b000}) + (SPACE_W + 1)'(visit_size);
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      header_port <= setup_valid ? setup_port : held_port;
      header_dest <= setup_valid ? setup_dest : held_dest;
    end
  end

  // Limit m bounds the free words for a fill of 6 + m words.
  for (genvar m = 0; m < 4; m++) begin : g_limit
    always_ff @(posedge clk) begin
      visit_limit[m] <= LIMIT_W'(stage3_nine) - LIMIT_W'(FILL_BASE - 1) - LIMIT_W'(m);
    end
  end

  // READ ADDRESS START
  // A commit whose visit was aborted by a round restart is not built.
  logic                  start_valid;
  logic [TS_W-1:0]       start_block;
  logic [TS_W-1:0]       start_last;
  logic [TS_W-1:0]       start_base;
  logic [BUF_ADDR_W-1:0] start_base3;
  logic [BUF_ADDR_W-1:0] start_addr;
  logic [BUF_ADDR_W-1:0] start_after;
  logic [3:0]            start_word;
  logic [3:0]            start_words;
  logic [BUF_ADDR_W-1:0] commit_abs;
  logic [1:0]            commit_third;

  assign commit_abs = BUF_ADDR_W'(commit_base) + BUF_ADDR_W'(commit_block);

  always_comb begin
    if (commit_word >= 4'd6) begin
      commit_third = 2'd2;
    end else if (commit_word >= 4'd3) begin
      commit_third = 2'd1;
    end else begin
      commit_third = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= commit_send && stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_block     <= commit_base + commit_block;
    start_last      <= commit_base + commit_size - 1'b1;
    start_base      <= commit_base;
    start_base3     <= BUF_ADDR_W'({commit_base, 1'b0}) + BUF_ADDR_W'(commit_base);
    start_addr      <= BUF_ADDR_W'({commit_abs, 1'b0}) + commit_abs + BUF_ADDR_W'(commit_third);
    if ((commit_third == 2'd2) && (commit_block + 1'b1 == commit_size)) begin
      start_after   <= BUF_ADDR_W'({commit_base, 1'b0}) + BUF_ADDR_W'(commit_base);
    end else begin
      start_after   <= BUF_ADDR_W'({commit_abs, 1'b0}) + commit_abs + BUF_ADDR_W'(commit_third) + 1'b1;
    end
    start_word      <= commit_word;
    start_words     <= commit_words;
  end

  // READ STEPPER
  // One ring word a cycle. The address rises every third word, and the SRAM index rises by
  // one inside a row and starts from the next row's turn past its last word.
  logic [3:0]            step_left;
  logic [TS_W-1:0]       step_block;
  logic [3:0]            step_word;
  logic [1:0]            step_sram;
  logic [BUF_ADDR_W-1:0] step_addr;
  logic [BUF_ADDR_W-1:0] step_after;       // the row that follows in the ring
  logic [TS_W-1:0]       step_last;
  logic [TS_W-1:0]       step_base;
  logic [BUF_ADDR_W-1:0] step_base3;
  logic [1:0]            start_word_sram;
  logic [1:0]            start_sram;
  logic                  row_end;

  always_comb begin
    case (start_word)
      4'd0, 4'd3, 4'd6: start_word_sram = 2'd0;
      4'd1, 4'd4, 4'd7: start_word_sram = 2'd1;
      default:          start_word_sram = 2'd2;
    endcase
  end

  assign row_end = (step_word == 4'd2) || (step_word == 4'd5) || (step_word == 4'd8);

  // The start looks up its own row, a step the row that follows.
  assign turn_row = start_valid ? start_addr : step_after;

  always_comb begin
    logic [2:0] sum;
    sum = {1'b0, turn_of_row} + {1'b0, start_word_sram};
    start_sram = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  end

  // The one-hot SRAM of the read is kept in flops, so that SRAM port selection starts
  // from registers.
  logic [3:0] left_next;
  logic [1:0] sram_next;
  logic [2:0] read_on_q;
  logic [2:0] read_on_next;
  logic       read_valid;

  assign read_valid   = step_left != '0;
  assign read_addr    = step_addr;
  assign read_on      = read_on_q;

  always_comb begin
    left_next = step_left;
    sram_next = step_sram;
    if (start_valid) begin
      left_next = start_words;
      sram_next = start_sram;
    end else if (read_valid) begin
      left_next = step_left - 1'b1;
      if (row_end) begin
        sram_next = turn_of_row;
      end else begin
        sram_next = (step_sram == 2'd2) ? 2'd0 : step_sram + 2'd1;
      end
    end
    // Reset and abort clear only the count, so that the reset steers no data register
    if (!rst_n || abort) begin
      left_next = '0;
    end
    for (int q = 0; q < 3; q++) begin
      read_on_next[q] = (left_next != '0) && (sram_next == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    step_left <= left_next;
    step_sram <= sram_next;
    read_on_q <= read_on_next;
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      step_block     <= start_block;
      step_word      <= start_word;
      step_addr      <= start_addr;
      step_after     <= start_after;
      step_last      <= start_last;
      step_base      <= start_base;
      step_base3     <= start_base3;
    end else if (read_valid) begin
      if (row_end) begin
        step_addr <= step_after;
        if ((step_word == 4'd5) && (step_block == step_last)) begin
          step_after <= step_base3;
        end else begin
          step_after <= step_after + 1'b1;
        end
      end
      if (step_word == 4'd8) begin
        step_word <= '0;
        if (step_block == step_last) begin
          step_block <= step_base;
        end else begin
          step_block <= step_block + 1'b1;
        end
      end else begin
        step_word <= step_word + 1'b1;
      end
    end
  end

  // READ DATA
  // The two newest ring words are kept every cycle. Words past the cell are masked later.
  // A word still in the write pool comes from there.
  logic [2:0]   data_on;
  logic [127:0] data_word;
  logic [127:0] prev_word;

  always_ff @(posedge clk) begin
    data_on   <= read_on_q;
    prev_word <= data_word;
    if (pool_read) begin
      data_word <= pool_data;
    end else begin
      data_word <= (read_data[0] & {128{data_on[0]}})
                 | (read_data[1] & {128{data_on[1]}})
                 | (read_data[2] & {128{data_on[2]}});
    end
  end

  // BEAT DESCRIPTOR
  // Loaded two cycles before the slot, while the commit registers still hold the cell.
  logic               wait1;
  logic               wait2;
  logic               out_active;
  logic [2:0]         out_beat;
  logic [3:0]         out_offset;
  logic [COUNT_W-1:0] out_count;
  logic [SEQ_W-1:0]   out_sequence;
  logic [PORT_W-1:0]  out_port;
  logic [CTX_W-1:0]   out_dest;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      wait1      <= 1'b0;
      wait2      <= 1'b0;
      out_active <= 1'b0;
      out_beat   <= '0;
    end else begin
      wait1 <= start_valid;
      wait2 <= wait1;
      if (wait2) begin
        out_active <= 1'b1;
        out_beat   <= '0;
      end else if (out_active) begin
        out_beat <= out_beat + 1'b1;
        if (out_beat == 3'd7) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wait2) begin
      out_offset   <= commit_offset;
      out_count    <= commit_count;
      out_sequence <= commit_sequence;
      out_port     <= header_port;
      out_dest     <= header_dest;
    end
  end

  // BEATS
  logic [7:0]   header_type;
  logic [7:0]   header_ctx;
  logic [7:0]   header_count;
  logic [7:0]   header_check;
  logic [127:0] header;
  logic [255:0] joined;
  logic [127:0] payload;
  logic [4:0]   tail_bytes;
  logic [127:0] tail_mask;
  logic [127:0] beat;

  assign header_type  = {TYPE_DATA, 2'b00, out_port};
  assign header_ctx   = {1'b0, out_dest};
  assign header_count = {1'b0, out_count};
  assign header_check = header_type ^ header_ctx ^ out_sequence[15:8] ^ out_sequence[7:0] ^ header_count;
  assign header       = {header_type, header_ctx, out_sequence, header_count, 80'd0, header_check};

  assign joined     = {prev_word, data_word};
  assign payload    = joined[8'd255 - {1'b0, out_offset, 3'b000} -: 128];
  assign tail_bytes = 5'(out_count - COUNT_W'(CELL_BYTES - HDR_BYTES - 16));

  for (genvar b = 0; b < 16; b++) begin : g_mask
    assign tail_mask[127 - 8 * b -: 8] = {8{5'(b) < tail_bytes}};
  end

  always_comb begin
    if (out_beat == 3'd0) begin
      beat = header;
    end else if (out_beat == 3'd7) begin
      beat = payload & tail_mask;
    end else begin
      beat = payload;
    end
  end

  // CELL PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_first <= 1'b0;
    end else begin
      cell_valid <= out_active;
      cell_first <= out_active && (out_beat == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    cell_data <= beat;
  end

endmodule
