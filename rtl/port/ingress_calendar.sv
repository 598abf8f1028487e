// Ingress round timing and the two calendar pages.
module ingress_calendar
  import sar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   slot_sync,

  // VISITS
  output logic                   visit_request,
  output logic [CTX_W-1:0]       visit_request_ctx,
  output logic                   abort,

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

  // The entry of slot s is read in round cycle 8s - 5, and the visit request leaves at 8s - 2.
  localparam int LOOKUP_LEAD    = 5;

  localparam logic [9:0] ADDR_CTRL  = 10'h0F0;
  localparam logic [9:0] ADDR_PAGE0 = 10'h100;
  localparam logic [9:0] ADDR_PAGE1 = 10'h180;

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

  // PAGE ENTRIES
  // Every entry has its own clock gate. The reset clears the entries through the shared
  // write data while it holds every gate open.
  logic [7:0] entry_q [2][CAL_ENTRIES];
  logic [7:0] entry_wdata;

  assign entry_wdata = rst_n ? tbl_wdata[7:0] : 8'd0;

  for (genvar p = 0; p < 2; p++) begin : g_page
    for (genvar e = 0; e < CAL_ENTRIES; e++) begin : g_entry
      logic entry_clk;

      sar_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || (tbl_write && table_entry && (table_page1 == p[0])
                               && (table_index == ENTRY_W'(e)))),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      logic [7:0] entry;

      always_ff @(posedge entry_clk) begin
        entry <= entry_wdata;
      end

      assign entry_q[p][e] = entry;
    end
  end

  // ENTRY READS
  // Slot numbers past the page read as an invalid entry.
  logic [7:0] lookup_entry;
  logic [7:0] table_entry_data;

  always_comb begin
    lookup_entry     = '0;
    table_entry_data = '0;
    for (int e = 0; e < CAL_ENTRIES; e++) begin
      lookup_entry = lookup_entry
                   | (entry_q[lookup_page][e] & {8{lookup_slot == SLOT_W'(e)}});
      table_entry_data = table_entry_data
                       | (entry_q[table_page1][e] & {8{table_index == ENTRY_W'(e)}});
    end
  end

  // VISIT REQUESTS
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

  always_ff @(posedge clk) begin
    if (lookup_now) begin
      entry_hold <= lookup_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_request <= 1'b0;
    end else begin
      visit_request <= request_due && !restart && entry_hold[7];
    end
  end

  always_ff @(posedge clk) begin
    visit_request_ctx <= entry_hold[CTX_W-1:0];
  end

  // TABLE ANSWERS
  // Answered two cycles after the read, as the other tables of the partition.
  logic       answer_ctrl;
  logic       answer_entry;
  logic [7:0] answer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ctrl  <= 1'b0;
      answer_entry <= 1'b0;
    end else begin
      answer_ctrl  <= tbl_read && (tbl_addr == ADDR_CTRL);
      answer_entry <= tbl_read && table_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_read) begin
      answer_data <= table_entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else if (answer_entry) begin
      tbl_rdata <= {24'd0, answer_data};
    end else if (answer_ctrl) begin
      tbl_rdata <= {23'd0, page_active, 7'd0, page_request};
    end else begin
      tbl_rdata <= '0;
    end
  end

endmodule
