// Ingress round timing, with the two calendar pages kept in spare words of the ring SRAMs.
module ingress_calendar
  import sar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_sync,

  // VISITS
  output logic                   visit_request,
  output logic [CTX_W-1:0]       visit_request_ctx,
  output logic                   abort,

  // PAGE WORDS IN SRAMS 0 AND 1
  input  logic [1:0]             cell_read_on,
  input  logic [1:0]             cell_read_next_on,
  output logic [1:0]             page_read,
  output logic [BUF_ADDR_W-1:0]  page_read_addr,
  output logic [1:0]             page_write_plan,   // write data select, queue held off
  output logic [1:0]             page_write,
  output logic [BUF_ADDR_W-1:0]  page_write_addr,
  output logic [127:0]           page_wdata,
  input  logic [1:0][127:0]      page_rdata,

  // CONFIGURATION TABLE
  input  logic                   tbl_write,
  input  logic                   tbl_read,
  input  logic [9:0]             tbl_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            tbl_rdata
);

  localparam int ROUND_CYCLES   = ROUND_SLOTS * SLOT_CYCLES;
  localparam int PHASE_W        = $clog2(ROUND_CYCLES);
  localparam int ENTRY_W        = $clog2(CAL_ENTRIES);
  localparam int WORDS_PER_PAGE = CAL_ENTRIES / 16;
  localparam int WORDS          = 2 * WORDS_PER_PAGE;
  localparam int WORD_W         = $clog2(WORDS);

  // Rings use addresses 0 to 3 N_TS - 1 of every SRAM, the pages follow in SRAMs 0 and 1.
  localparam int PAGE_BASE      = RING_WORDS_PER_TS / 3 * N_TS;

  // The entry of slot s is read in round cycle 8s - 5, or one cycle later when a table read
  // takes the SRAM port. The visit request leaves at 8s - 2 either way.
  localparam int LOOKUP_LEAD    = 5;

  localparam logic [9:0] ADDR_CTRL  = 10'h0F0;
  localparam logic [9:0] ADDR_PAGE0 = 10'h100;
  localparam logic [9:0] ADDR_PAGE1 = 10'h180;

  localparam logic [1:0] READ_TABLE  = 2'd0;
  localparam logic [1:0] READ_LOOKUP = 2'd1;
  localparam logic [1:0] READ_MERGE  = 2'd2;

  // Word of an entry, from the page and the entry number divided by 16
  function automatic logic [WORD_W-1:0] word_of(input logic page, input logic [ENTRY_W-5:0] group);
    return (page ? WORD_W'(WORDS_PER_PAGE) : WORD_W'(0)) + WORD_W'(group);
  endfunction

  // ROUND TIMING
  // The round cycle counts from the slot_sync pulse at the pin, so it reads 1 when the
  // registered pulse is seen. A pulse at any other count restarts the round and aborts
  // the cells in flight.
  logic               sync_q;
  logic               synced;
  logic               restart;
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_next;
  logic [PHASE_W-1:0] ahead;
  logic               lookup_next;
  logic [SLOT_W-1:0]  lookup_slot_next;
  logic               lookup_now;
  logic [SLOT_W-1:0]  lookup_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= slot_sync;
    end
  end

  assign restart = sync_q && !(synced && (phase == PHASE_W'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= restart;
    end
  end

  always_comb begin
    if (sync_q) begin
      phase_next = PHASE_W'(2);
    end else if (phase == PHASE_W'(ROUND_CYCLES - 1)) begin
      phase_next = '0;
    end else begin
      phase_next = phase + 1'b1;
    end
  end

  // Lookup flags are prepared one cycle early from the next round cycle.
  always_comb begin
    if (phase_next >= PHASE_W'(ROUND_CYCLES - LOOKUP_LEAD)) begin
      ahead = phase_next - PHASE_W'(ROUND_CYCLES - LOOKUP_LEAD);
    end else begin
      ahead = phase_next + PHASE_W'(LOOKUP_LEAD);
    end
    lookup_slot_next = SLOT_W'(ahead >> 3);
    lookup_next      = (ahead[2:0] == 3'd0) && (lookup_slot_next != SLOT_W'(MARKER_SLOT));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced      <= 1'b0;
      phase       <= '0;
      lookup_now  <= 1'b0;
      lookup_slot <= '0;
    end else begin
      if (sync_q) begin
        synced <= 1'b1;
      end
      phase       <= phase_next;
      lookup_now  <= lookup_next && (synced || sync_q);
      lookup_slot <= lookup_slot_next;
    end
  end

  // PAGE CONTROL
  // The slot 0 lookup already uses the requested page, so the switch lands on a whole round.
  logic page_request;
  logic page_active;
  logic lookup_page;

  assign lookup_page = (lookup_slot == '0) ? page_request : page_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_request <= 1'b0;
      page_active  <= 1'b0;
    end else begin
      if (tbl_write && (tbl_addr == ADDR_CTRL)) begin
        page_request <= tbl_wdata[0];
      end
      if ((lookup_now && (lookup_slot == '0)) || restart) begin
        page_active <= page_request;
      end
    end
  end

  // TABLE DECODE
  logic               table_page1;
  logic               table_entry;
  logic [ENTRY_W-1:0] table_index;

  assign table_page1 = (tbl_addr >= ADDR_PAGE1) && (tbl_addr < ADDR_PAGE1 + 10'(CAL_ENTRIES));
  assign table_entry = table_page1
                    || ((tbl_addr >= ADDR_PAGE0) && (tbl_addr < ADDR_PAGE0 + 10'(CAL_ENTRIES)));
  assign table_index = tbl_addr[ENTRY_W-1:0];

  // ENTRY WRITES
  // An entry write reads its word, merges the byte and writes both copies back. Until both
  // copies hold the merged word, every read of that word takes it from the merge register.
  // Words not written since reset read as zero.
  logic               merge_wait;      // byte captured, word not yet read
  logic [WORD_W-1:0]  merge_word;
  logic [3:0]         merge_byte;
  logic [7:0]         merge_value;
  logic               held_valid;      // merged word not yet in both copies
  logic [1:0]         held_done;
  logic [WORD_W-1:0]  held_word;
  logic [127:0]       held_data;
  logic [WORDS-1:0]   word_written;

  always_ff @(posedge clk) begin
    if (tbl_write && table_entry) begin
      merge_word  <= word_of(table_page1, table_index[ENTRY_W-1:4]);
      merge_byte  <= table_index[3:0];
      merge_value <= tbl_wdata[7:0];
    end
  end

  // SRAM ACCESS
  // The lookup, merge read or copy write of a cycle is planned in the cycle before, so
  // the SRAM port selects start from flops. A table read is not known ahead: it takes the
  // copy that the cell read leaves free and cancels a plan on that copy, which is then
  // planned again.
  logic               back_valid;
  logic [1:0]         back_kind;
  logic               back_sram;
  logic [3:0]         back_byte;
  logic               back_forward;
  logic               back_written;
  logic [127:0]       back_data;
  logic [7:0]         back_entry;
  logic [127:0]       merged;

  localparam logic READ_PLAN_LOOKUP = 1'b0;
  localparam logic READ_PLAN_MERGE  = 1'b1;

  logic               plan_read;
  logic               plan_kind;
  logic [1:0]         plan_write;
  logic               table_read;
  logic               free_copy;
  logic               read_now;
  logic [WORD_W-1:0]  read_word;
  logic               lookup_cancel;
  logic               merge_go;
  logic [1:0]         write_now;
  logic               merge_back;
  logic               merge_wait_next;
  logic               held_valid_next;
  logic [1:0]         held_done_next;
  logic               plan_lookup_next;
  logic               plan_merge_next;
  logic [1:0]         plan_write_next;

  assign table_read    = tbl_read && table_entry;
  assign free_copy     = cell_read_on[0];
  assign read_now      = table_read || plan_read;
  assign lookup_cancel = plan_read && (plan_kind == READ_PLAN_LOOKUP) && table_read;
  assign merge_go      = plan_read && (plan_kind == READ_PLAN_MERGE) && !table_read;
  assign merge_back    = back_valid && (back_kind == READ_MERGE);

  always_comb begin
    if (table_read) begin
      read_word = word_of(table_page1, table_index[ENTRY_W-1:4]);
    end else if (plan_kind == READ_PLAN_LOOKUP) begin
      read_word = word_of(lookup_page, lookup_slot[ENTRY_W-1:4]);
    end else begin
      read_word = merge_word;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_copy
    assign page_read[c] = read_now && (free_copy == c[0]);
    assign write_now[c] = plan_write[c] && !(table_read && (free_copy == c[0]));
  end

  assign page_read_addr  = BUF_ADDR_W'(PAGE_BASE) + BUF_ADDR_W'(read_word);
  assign page_write_plan = plan_write;
  assign page_write      = write_now;
  assign page_write_addr = BUF_ADDR_W'(PAGE_BASE) + BUF_ADDR_W'(held_word);
  assign page_wdata      = held_data;

  // Next state of the write sequence, also used for the plan.
  always_comb begin
    merge_wait_next = merge_wait;
    held_valid_next = held_valid;
    held_done_next  = held_done | write_now;
    if (tbl_write && table_entry) begin
      merge_wait_next = 1'b1;
    end else if (merge_go) begin
      merge_wait_next = 1'b0;
    end
    if (merge_back) begin
      held_valid_next = 1'b1;
      held_done_next  = '0;
    end else if (held_done_next == 2'b11) begin
      held_valid_next = 1'b0;
    end
  end

  always_comb begin
    plan_lookup_next = (lookup_next && (synced || sync_q) && !restart) || lookup_cancel;
    plan_merge_next  = !plan_lookup_next && merge_wait_next && !held_valid_next && !merge_go;
    plan_write_next  = '0;
    if (!plan_lookup_next && !plan_merge_next && held_valid_next) begin
      if (!held_done_next[0] && !cell_read_next_on[0]) begin
        plan_write_next = 2'b01;
      end else if (!held_done_next[1] && !cell_read_next_on[1]) begin
        plan_write_next = 2'b10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_read    <= 1'b0;
      plan_write   <= '0;
      merge_wait   <= 1'b0;
      held_valid   <= 1'b0;
      held_done    <= '0;
      word_written <= '0;
    end else begin
      plan_read  <= plan_lookup_next || plan_merge_next;
      plan_write <= plan_write_next;
      merge_wait <= merge_wait_next;
      held_valid <= held_valid_next;
      held_done  <= held_done_next;
      if (merge_back) begin
        word_written[merge_word] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_kind <= plan_lookup_next ? READ_PLAN_LOOKUP : READ_PLAN_MERGE;
  end

  // READ RETURN
  // Whether the word comes from the merge register, the SRAM or reads as zero is decided
  // at the read, counting a merge that completes in that same cycle. Word numbers past
  // the pages count as never written.
  logic read_word_written;

  always_comb begin
    read_word_written = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      read_word_written = read_word_written || (word_written[w] && (read_word == WORD_W'(w)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      back_kind <= READ_TABLE;
      back_byte <= table_index[3:0];
    end else if (plan_kind == READ_PLAN_LOOKUP) begin
      back_kind <= READ_LOOKUP;
      back_byte <= lookup_slot[3:0];
    end else begin
      back_kind <= READ_MERGE;
      back_byte <= merge_byte;
    end
    back_sram    <= free_copy;
    back_forward <= (held_valid && (read_word == held_word)) || (merge_back && (read_word == merge_word));
    back_written <= read_word_written || (merge_back && (read_word == merge_word));
  end

  logic [127:0] back_sram_data;
  logic [7:0]   entry_held;
  logic [7:0]   entry_sram;

  assign back_sram_data = page_rdata[back_sram];

  // The entry is picked before the source, so the source select drives one byte only.
  always_comb begin
    entry_held = '0;
    entry_sram = '0;
    for (int b = 0; b < 16; b++) begin
      entry_held = entry_held | (held_data[8 * b +: 8] & {8{back_byte == 4'(b)}});
      entry_sram = entry_sram | (back_sram_data[8 * b +: 8] & {8{back_byte == 4'(b)}});
    end
    if (back_forward) begin
      back_entry = entry_held;
    end else if (back_written) begin
      back_entry = entry_sram;
    end else begin
      back_entry = '0;
    end
  end

  always_comb begin
    if (back_forward) begin
      back_data = held_data;
    end else if (back_written) begin
      back_data = back_sram_data;
    end else begin
      back_data = '0;
    end
    // The byte is merged lane by lane to avoid a part-select write with a variable index,
    // which synthesis writes back as a select at a negative offset that simulators misread.
    for (int b = 0; b < 16; b++) begin
      merged[8 * b +: 8] = (merge_byte == 4'(b)) ? merge_value : back_data[8 * b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (merge_back) begin
      held_data <= merged;
      held_word <= merge_word;
    end
  end

  // VISIT REQUESTS
  logic       lookup_done;
  logic       request_next;
  logic       request_due;
  logic [7:0] entry_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      request_next <= 1'b0;
      request_due  <= 1'b0;
    end else begin
      request_next <= lookup_now;
      request_due  <= request_next;
    end
  end

  assign lookup_done = back_valid && (back_kind == READ_LOOKUP);

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      entry_hold <= back_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_request <= 1'b0;
    end else begin
      visit_request <= request_due && !restart && (lookup_done ? back_entry[7] : entry_hold[7]);
    end
  end

  always_ff @(posedge clk) begin
    visit_request_ctx <= lookup_done ? back_entry[CTX_W-1:0] : entry_hold[CTX_W-1:0];
  end

  // TABLE ANSWERS
  logic answer_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ctrl <= 1'b0;
    end else begin
      answer_ctrl <= tbl_read && (tbl_addr == ADDR_CTRL);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else if (back_valid && (back_kind == READ_TABLE)) begin
      tbl_rdata <= {24'd0, back_entry};
    end else if (answer_ctrl) begin
      tbl_rdata <= {23'd0, page_active, 7'd0, page_request};
    end else begin
      tbl_rdata <= '0;
    end
  end

  // CHECKS
  page_port_free: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ((page_read | page_write) & cell_read_on) == 2'b00);

endmodule
