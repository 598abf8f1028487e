// Egress admission: context table, ring space and write grants.
module egress_admit
  import sar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_done,
  input  logic                 test_mode,

  // WRITE REQUEST AND GRANT PINS
  input  logic                 wreq_valid,
  input  logic [CTX_W-1:0]     wreq_ctx,
  input  logic [COUNT_W-1:0]   wreq_count,
  input  logic [SEQ_W-1:0]     wreq_seq,
  output logic                 wgnt_valid,
  output logic                 wgnt_accept,
  output logic [EG_ADDR_W-1:0] wgnt_addr,
  output logic [4:0]           wgnt_offset,
  output logic [EG_ADDR_W-1:0] wgnt_base,
  output logic [EG_ADDR_W-1:0] wgnt_last,
  input  logic                 wdone_valid,
  input  logic [CTX_W-1:0]     wdone_ctx,
  input  logic [COUNT_W-1:0]   wdone_count,

  // TABLE BUS
  input  logic                 tbl_write,
  input  logic                 tbl_read,
  input  logic [9:0]           tbl_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          tbl_rdata,

  // PACER
  output logic                 seq_valid,
  output logic [CTX_W-1:0]     seq_ctx,
  output logic [SEQ_W-1:0]     seq_number,
  output logic                 done_valid,
  output logic [CTX_W-1:0]     done_ctx,
  output logic [COUNT_W-1:0]   done_count,
  output logic                 clear_valid,
  output logic [CTX_W-1:0]     clear_ctx,
  input  logic [CTX_W-1:0]     lookup_ctx,
  output logic                 lookup_enable,
  output logic                 lookup_generation,
  output logic [EG_ADDR_W-1:0] lookup_base,
  output logic [EG_ADDR_W-1:0] lookup_size,

  // SPACE READ OUT OF THE RING
  input  logic                 freed_valid,
  input  logic [CTX_W-1:0]     freed_ctx,
  input  logic                 freed_generation,
  input  logic [3:0]           freed_words,

  // EVENTS
  output logic                 ev_eg_accept,
  output logic                 ev_eg_drop_space,
  output logic                 ev_eg_drop_disabled
);

  localparam int         INDEX_W   = $clog2(N_CTX);
  localparam logic [2:0] PAGE_CTX  = 3'b100;  // 0x200
  localparam logic [2:0] PAGE_STAT = 3'b101;  // 0x280

  // Admission keeps 32 bytes of the ring unallocated, so free space starts at R - 32
  function automatic logic [EG_PTR_W-1:0] room_bytes(input logic [EG_ADDR_W-1:0] size);
    return (size == '0) ? '0 : {size - 1'b1, 5'b0};
  endfunction

  // CONTEXT TABLE
  // Ring space is kept as the bytes from the allocation pointer to the ring end and the
  // free bytes, so that the per-cell update needs no modulo compare in the loop.
  logic [N_CTX-1:0]                ctx_enable;
  logic [N_CTX-1:0]                ctx_generation;   // flips at every enabling
  logic [N_CTX-1:0][EG_ADDR_W-1:0] ctx_base;
  logic [N_CTX-1:0][EG_ADDR_W-1:0] ctx_size;
  logic [N_CTX-1:0][EG_PTR_W-1:0]  ctx_to_end;
  logic [N_CTX-1:0][EG_PTR_W-1:0]  ctx_free;

  // CONFIGURATION WRITE
  logic                 config_write;
  logic [CTX_W-1:0]     config_ctx;
  logic                 config_clear;

  assign config_ctx   = tbl_addr[CTX_W-1:0];
  assign config_write = tbl_write && (tbl_addr[9:7] == PAGE_CTX) && (int'(tbl_addr[6:0]) < N_CTX);
  assign config_clear = config_write && tbl_wdata[31] && !ctx_enable[config_ctx[INDEX_W-1:0]];

  // PIN REGISTERS
  logic                 request_valid;
  logic [CTX_W-1:0]     request_ctx;
  logic [COUNT_W-1:0]   request_count;
  logic [SEQ_W-1:0]     request_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_done) begin
      request_valid <= 1'b0;
      done_valid    <= 1'b0;
    end else begin
      request_valid <= wreq_valid;
      done_valid    <= wdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_ctx   <= wreq_ctx;
    request_count <= wreq_count;
    request_seq   <= wreq_seq;
    done_ctx      <= wdone_ctx;
    done_count    <= wdone_count;
  end

  // FREED SPACE
  // Space comes back once the reader has requested the words, and waits here for a
  // cycle without a request. Space of an earlier generation of the context is void.
  logic                 held_empty;
  logic                 held_valid;
  logic [CTX_W-1:0]     held_ctx;
  logic                 held_generation;
  logic [3:0]           held_words;
  logic                 release_taken;

  assign release_taken = held_valid && !request_valid;

  egress_queue #(
    .WIDTH (CTX_W + 5),
    .DEPTH (4)
  ) u_freed_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (freed_valid),
    .push_data ({freed_ctx, freed_generation, freed_words}),
    .pop       (release_taken),
    .head      ({held_ctx, held_generation, held_words}),
    .empty     (held_empty)
  );

  assign held_valid = !held_empty;

  // PACER CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= config_clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_ctx <= config_ctx;
  end

  // LOOKUP STAGE
  logic                 op_valid;
  logic                 op_request;
  logic [CTX_W-1:0]     op_ctx;
  logic                 op_killed;
  logic                 op_cleared;

  // ENABLING
  // The emptied ring is held from the next cycle until a cycle without a table write,
  // unless a request to the context picks it up first and writes it back itself.
  logic                 reset_pending;
  logic [CTX_W-1:0]     reset_ctx_held;
  logic [EG_ADDR_W-1:0] reset_size_held;
  logic                 ring_reset;
  logic [CTX_W-1:0]     ring_reset_ctx;
  logic [EG_ADDR_W-1:0] ring_reset_size;
  logic                 ring_reset_applied;
  logic                 decide_write;
  logic                 write_valid;

  assign ring_reset         = config_clear || reset_pending;
  assign ring_reset_ctx     = config_clear ? config_ctx : reset_ctx_held;
  assign ring_reset_size    = config_clear ? tbl_wdata[8:0] : reset_size_held;
  assign ring_reset_applied = reset_pending && !write_valid;

  assign op_valid   = request_valid || held_valid;
  assign op_request = request_valid;
  assign op_ctx     = request_valid ? request_ctx : held_ctx;
  assign op_cleared = op_request && ring_reset && ring_reset_ctx == op_ctx;
  // freed space that meets the enabling of its context is void
  assign op_killed  = !op_request && ring_reset && ring_reset_ctx == op_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b0;
    end else begin
      reset_pending <= ring_reset && !ring_reset_applied && !op_cleared;
    end
  end

  always_ff @(posedge clk) begin
    reset_ctx_held  <= ring_reset_ctx;
    reset_size_held <= ring_reset_size;
  end

  logic                 decide_valid;
  logic                 decide_request;
  logic [CTX_W-1:0]     decide_ctx;
  logic [COUNT_W-1:0]   decide_count;
  logic [3:0]           decide_words;
  logic [SEQ_W-1:0]     decide_seq;
  logic                 decide_current;   // freed space of the present generation
  logic                 decide_enable;
  logic [EG_ADDR_W-1:0] decide_base;
  logic [EG_ADDR_W-1:0] decide_size;
  logic [EG_PTR_W-1:0]  decide_to_end;
  logic [EG_PTR_W-1:0]  decide_free;
  logic                 decide_cleared;

  logic [EG_PTR_W-1:0]  next_to_end;
  logic [EG_PTR_W-1:0]  next_free;
  logic [CTX_W-1:0]     write_ctx;
  logic [EG_PTR_W-1:0]  write_to_end;
  logic [EG_PTR_W-1:0]  write_free;
  logic                 forward_decide;
  logic                 forward_write;

  assign forward_decide = decide_write && decide_ctx == op_ctx;
  assign forward_write  = write_valid && write_ctx == op_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= op_valid && !op_killed;
    end
  end

  always_ff @(posedge clk) begin
    decide_request <= op_request;
    decide_ctx     <= op_ctx;
    decide_count   <= request_count;
    decide_words   <= held_words;
    decide_seq     <= request_seq;
    decide_cleared <= op_cleared;
    decide_current <= held_generation == ctx_generation[op_ctx[INDEX_W-1:0]];

    // configuration written in this cycle wins over the table
    if (config_write && config_ctx == op_ctx) begin
      decide_enable <= tbl_wdata[31];
      decide_base   <= tbl_wdata[24:16];
      decide_size   <= tbl_wdata[8:0];
    end else begin
      decide_enable <= ctx_enable[op_ctx[INDEX_W-1:0]] && (int'(op_ctx) < N_CTX);
      decide_base   <= ctx_base[op_ctx[INDEX_W-1:0]];
      decide_size   <= ctx_size[op_ctx[INDEX_W-1:0]];
    end

    // newest ring space: enabling, then the two operations ahead, then the table
    if (op_cleared) begin
      decide_to_end <= {ring_reset_size, 5'b0};
      decide_free   <= room_bytes(ring_reset_size);
    end else if (forward_decide) begin
      decide_to_end <= next_to_end;
      decide_free   <= next_free;
    end else if (forward_write) begin
      decide_to_end <= write_to_end;
      decide_free   <= write_free;
    end else begin
      decide_to_end <= ctx_to_end[op_ctx[INDEX_W-1:0]];
      decide_free   <= ctx_free[op_ctx[INDEX_W-1:0]];
    end
  end

  // DECISION STAGE
  logic [EG_PTR_W-1:0]  ring_bytes;
  logic                 fits;
  logic                 wraps;
  logic                 accept;
  logic [EG_PTR_W-1:0]  to_end_plain;
  logic [EG_PTR_W-1:0]  to_end_wrapped;
  logic [EG_PTR_W-1:0]  alloc;

  assign ring_bytes     = {decide_size, 5'b0};
  assign fits           = (decide_free[EG_PTR_W-1:COUNT_W] != '0) ||
                          (decide_free[COUNT_W-1:0] >= decide_count);
  assign wraps          = (decide_to_end[EG_PTR_W-1:COUNT_W] == '0) &&
                          (decide_to_end[COUNT_W-1:0] <= decide_count);
  assign accept         = decide_valid && decide_request && decide_enable && fits;
  assign to_end_plain   = decide_to_end - EG_PTR_W'(decide_count);
  assign to_end_wrapped = ring_bytes + decide_to_end - EG_PTR_W'(decide_count);
  assign alloc          = ring_bytes - decide_to_end;

  always_comb begin
    next_to_end = decide_to_end;
    next_free   = decide_free;
    if (accept) begin
      next_to_end = wraps ? to_end_wrapped : to_end_plain;
      next_free   = decide_free - EG_PTR_W'(decide_count);
    end else if (!decide_request && decide_current) begin
      next_free   = decide_free + EG_PTR_W'({decide_words, 4'b0});
    end
  end

  // A request that took an emptied ring writes it back even when it is dropped. One
  // that read the ring before it was emptied must not write it back.
  assign decide_write = decide_valid && (accept || decide_cleared || (!decide_request && decide_current)) &&
                        !(ring_reset && ring_reset_ctx == decide_ctx && !decide_cleared);

  // WRITE-BACK STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_write;
    end
  end

  always_ff @(posedge clk) begin
    write_ctx    <= decide_ctx;
    write_to_end <= next_to_end;
    write_free   <= next_free;
  end

  // TABLE UPDATE
  // Every context row has its own clock gates and takes common write data, so the rows
  // need no hold multiplexers. Reset opens all gates with zero data.
  logic                 setup_enable;
  logic [EG_ADDR_W-1:0] setup_base;
  logic [EG_ADDR_W-1:0] setup_size;
  logic [CTX_W-1:0]     space_ctx;
  logic [EG_PTR_W-1:0]  space_to_end;
  logic [EG_PTR_W-1:0]  space_free;

  assign setup_enable = rst_n && tbl_wdata[31];
  assign setup_base   = rst_n ? tbl_wdata[24:16] : '0;
  assign setup_size   = rst_n ? tbl_wdata[8:0] : '0;
  assign space_ctx    = write_valid ? write_ctx : reset_ctx_held;
  assign space_to_end = !rst_n ? '0 : (write_valid ? write_to_end : {reset_size_held, 5'b0});
  assign space_free   = !rst_n ? '0 : (write_valid ? write_free : room_bytes(reset_size_held));

  for (genvar c = 0; c < N_CTX; c++) begin : g_context
    logic setup_hit;
    logic space_hit;
    logic setup_clk;
    logic space_clk;
    logic                 enable_row;
    logic                 generation_row;
    logic [EG_ADDR_W-1:0] base_row;
    logic [EG_ADDR_W-1:0] size_row;
    logic [EG_PTR_W-1:0]  to_end_row;
    logic [EG_PTR_W-1:0]  free_row;

    assign setup_hit = config_write && config_ctx == CTX_W'(c);
    assign space_hit = (write_valid || ring_reset_applied) && space_ctx == CTX_W'(c);

    sar_clock_gate u_setup_gate (
      .clk       (clk),
      .enable    (setup_hit || !rst_n),
      .test_mode (test_mode),
      .gclk      (setup_clk)
    );

    sar_clock_gate u_space_gate (
      .clk       (clk),
      .enable    (space_hit || !rst_n),
      .test_mode (test_mode),
      .gclk      (space_clk)
    );

    always_ff @(posedge setup_clk) begin
      enable_row     <= setup_enable;
      generation_row <= rst_n && (generation_row ^ config_clear);
      base_row       <= setup_base;
      size_row       <= setup_size;
    end

    always_ff @(posedge space_clk) begin
      to_end_row <= space_to_end;
      free_row   <= space_free;
    end

    assign ctx_enable[c]     = enable_row;
    assign ctx_generation[c] = generation_row;
    assign ctx_base[c]   = base_row;
    assign ctx_size[c]   = size_row;
    assign ctx_to_end[c] = to_end_row;
    assign ctx_free[c]   = free_row;
  end

  // SEQUENCE CHECK REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
    end else begin
      seq_valid <= decide_valid && decide_request && decide_enable;
    end
  end

  always_ff @(posedge clk) begin
    seq_ctx    <= decide_ctx;
    seq_number <= decide_seq;
  end

  // GRANT STAGE
  logic                 grant_valid;
  logic                 grant_accept;
  logic [EG_PTR_W-1:0]  grant_alloc;
  logic [EG_ADDR_W-1:0] grant_base;
  logic [EG_ADDR_W-1:0] grant_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid         <= 1'b0;
      ev_eg_accept        <= 1'b0;
      ev_eg_drop_space    <= 1'b0;
      ev_eg_drop_disabled <= 1'b0;
    end else begin
      grant_valid         <= decide_valid && decide_request;
      ev_eg_accept        <= accept;
      ev_eg_drop_space    <= decide_valid && decide_request && decide_enable && !fits;
      ev_eg_drop_disabled <= decide_valid && decide_request && !decide_enable;
    end
  end

  always_ff @(posedge clk) begin
    grant_accept <= accept;
    grant_alloc  <= alloc;
    grant_base   <= decide_base;
    grant_size   <= decide_size;
  end

  // GRANT PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgnt_valid <= 1'b0;
    end else begin
      wgnt_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    wgnt_accept <= grant_accept;
    wgnt_addr   <= grant_base + grant_alloc[EG_PTR_W-1:5];
    wgnt_offset <= grant_alloc[4:0];
    wgnt_base   <= grant_base;
    wgnt_last   <= grant_base + grant_size - 1'b1;
  end

  // SECOND READ PORT
  // Configuration reads and the pacer's lookups use one table read mux. The pacer
  // never looks up in a cycle with a table read.
  logic [CTX_W-1:0]     port_ctx;
  logic                 port_enable;
  logic                 port_generation;
  logic [EG_ADDR_W-1:0] port_base;
  logic [EG_ADDR_W-1:0] port_size;
  logic [EG_PTR_W-1:0]  port_free;
  logic                 read_table;
  logic                 read_stat;

  assign port_ctx = tbl_read ? tbl_addr[CTX_W-1:0] : lookup_ctx;

  always_ff @(posedge clk) begin
    port_enable     <= ctx_enable[port_ctx[INDEX_W-1:0]] && (int'(port_ctx) < N_CTX);
    port_generation <= ctx_generation[port_ctx[INDEX_W-1:0]];
    port_base   <= ctx_base[port_ctx[INDEX_W-1:0]];
    port_size   <= ctx_size[port_ctx[INDEX_W-1:0]];
    port_free   <= ctx_free[port_ctx[INDEX_W-1:0]];
  end

  assign lookup_enable     = port_enable;
  assign lookup_generation = port_generation;
  assign lookup_base   = port_base;
  assign lookup_size   = port_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_table <= 1'b0;
      read_stat  <= 1'b0;
    end else begin
      read_table <= tbl_read && (tbl_addr[9:7] == PAGE_CTX) && (int'(tbl_addr[6:0]) < N_CTX);
      read_stat  <= tbl_read && (tbl_addr[9:7] == PAGE_STAT) && (int'(tbl_addr[6:0]) < N_CTX);
    end
  end

  // READ DATA
  logic [EG_PTR_W-1:0]  occupancy;
  logic                 read_enable;
  logic [EG_PTR_W-1:0]  read_high;   // bits 29:16
  logic [EG_ADDR_W-1:0] read_low;

  // Free bytes are set when a context is enabled, so a disabled context, never
  // enabled since reset or given another size, has no occupancy to show
  assign occupancy = port_enable ? room_bytes(port_size) - port_free : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_high   <= '0;
      read_low    <= '0;
    end else begin
      read_enable <= read_table && port_enable;
      read_high   <= read_table ? EG_PTR_W'(port_base) : (read_stat ? occupancy : '0);
      read_low    <= read_table ? port_size : '0;
    end
  end

  assign tbl_rdata = {read_enable, 1'b0, read_high, 7'b0, read_low};

  // CHECKS
  // The pin register is wreq_valid one cycle later, so this is the pin-to-pin latency
  grant_latency: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, GRANT_LATENCY - 1) !== 1'b1) ||
    (wgnt_valid == $past(request_valid, GRANT_LATENCY - 1)));
  reset_held_once: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !config_clear || !reset_pending);
  // Consecutive ring words must alternate between the banks across the wrap
  ring_even: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !(config_write && tbl_wdata[31]) || !tbl_wdata[0]);

endmodule
