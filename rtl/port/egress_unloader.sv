// Egress unloader: 16-byte words into the transmit clock through an asynchronous FIFO.
module egress_unloader
  import sar_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fab_rst_n_raw,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,
  input  logic                 test_mode,

  // WORDS FROM THE READER
  input  logic [255:0]         word_data,
  input  logic                 unit_valid,
  input  logic [CTX_W-1:0]     unit_ctx,
  input  logic                 unit_half,

  // SPACE AND EVENTS
  output logic                 fifo_flush,
  output logic [$clog2(FIFO_DEPTH):0] fifo_freed,
  output logic [1:0]           ev_eg_words,

  // MAPPER PINS
  output logic [127:0]         map_data,
  output logic [CTX_W-1:0]     map_ctx,
  output logic                 map_valid
);

  localparam int INDEX_W = $clog2(FIFO_DEPTH);
  localparam int PTR_W   = INDEX_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    for (int b = 0; b < PTR_W; b++) begin
      result[b] = ^(value >> b);
    end
    return result;
  endfunction

  // UNIT RESET
  // Each side holds its Gray pointer when its own reset asserts, and one edge later
  // raises a held flag beside it, so the other side reads the last pointer in the first
  // sample that shows the flag. A side clears its pointer only once it sees the other
  // side's flag, so the other side never reads the clear as progress. The fab side
  // raises its flag when it sees the tx side's, and lowers it when that flag falls.
  // The fab reset also stops the tx side at once through its own synchronizer.
  logic fab_alive;     // tx_clk
  logic tx_run;

  sar_reset_sync u_fab_into_tx (
    .clk       (tx_clk),
    .rst_in_n  (fab_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (fab_alive)
  );

  assign tx_run = tx_rst_n && fab_alive;

  // STORAGE
  logic [FIFO_DEPTH-1:0][CTX_W+127:0] entry;

  // CROSSING POINTERS
  // Bit PTR_W of each is the side's held flag.
  logic [PTR_W:0] write_gray;
  logic [PTR_W:0] write_gray_tx;
  logic [PTR_W:0] read_gray;
  logic [PTR_W:0] read_gray_fab;

  for (genvar b = 0; b <= PTR_W; b++) begin : g_read_sync
    sar_sync u_sync (
      .clk (clk),
      .d   (read_gray[b]),
      .q   (read_gray_fab[b])
    );
  end

  for (genvar b = 0; b <= PTR_W; b++) begin : g_write_sync
    sar_sync u_sync (
      .clk (tx_clk),
      .d   (write_gray[b]),
      .q   (write_gray_tx[b])
    );
  end

  // FAB SIDE STATE
  logic fab_held;
  logic tx_held;       // tx side's flag, fab_clk
  logic tx_seen;       // tx side seen held since the fab side last ran

  assign fab_held   = write_gray[PTR_W];
  assign tx_held    = read_gray_fab[PTR_W];
  assign fifo_flush = fab_held;

  always_ff @(posedge clk) begin
    tx_seen <= tx_held || (tx_seen && fab_held);
  end

  // WRITE SIDE
  logic [PTR_W-1:0] write_ptr;
  logic             push;

  assign push = unit_valid && !fab_held;

  // Push implies !fab_held. An else-if would give two exclusive branches, which the
  // equivalence reference reads as a select with an unknown default.
  always_ff @(posedge clk) begin
    write_gray[PTR_W] <= !rst_n || tx_held || (fab_held && !tx_seen);
    if (fab_held) begin
      write_ptr               <= '0;
      write_gray[PTR_W-1:0]   <= '0;
    end else begin
      write_ptr               <= write_ptr + PTR_W'(push);
      write_gray[PTR_W-1:0]   <= to_gray(write_ptr + PTR_W'(push));
    end
  end

  // byte 0 of the bank word is in its upper half
  logic [CTX_W+127:0] write_word;

  assign write_word = {unit_ctx, unit_half ? word_data[127:0] : word_data[255:128]};

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [CTX_W+127:0] entry_row;

    sar_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr[INDEX_W-1:0] == INDEX_W'(e)),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= write_word;
    end

    assign entry[e] = entry_row;
  end

  // WORDS SHOWN
  // The sample that first shows the tx side held still counts, since its pointer is
  // the last one.
  logic [PTR_W-1:0] freed_next;

  assign freed_next = from_gray(read_gray_fab[PTR_W-1:0]);

  always_ff @(posedge clk) begin
    if (fab_held) begin
      fifo_freed  <= '0;
      ev_eg_words <= '0;
    end else begin
      fifo_freed  <= freed_next;
      ev_eg_words <= 2'(freed_next - fifo_freed);
    end
  end

  // TX SIDE STATE
  logic tx_stopped;    // tx_run was low at the last edge
  logic tx_cleared;    // the pointer was cleared at the last edge
  logic fab_held_tx;
  logic clear;

  assign fab_held_tx = write_gray_tx[PTR_W];
  assign clear       = read_gray[PTR_W] && fab_held_tx;

  // READ SIDE
  // A reset asserts at any time in the cycle, so the read stops on tx_stopped, a register,
  // and the load pointer, the output register and map_valid move together. The crossing
  // pointer counts a word at the edge that ends its cycle at the pins, from map_valid. A
  // word loaded at an edge that also clears map_valid is therefore never counted, and the
  // held flag rises only after the last counted word.
  logic [PTR_W-1:0] load_ptr;
  logic [PTR_W-1:0] load_gray;
  logic [PTR_W-1:0] shown_ptr;
  logic             empty;
  logic             read;

  assign empty = load_gray == write_gray_tx[PTR_W-1:0];
  assign read  = !tx_stopped && !read_gray[PTR_W] && !fab_held_tx && !empty;

  always_ff @(posedge tx_clk) begin
    tx_stopped       <= !tx_run;
    tx_cleared       <= clear;
    read_gray[PTR_W] <= (tx_stopped && !map_valid) || (read_gray[PTR_W] && !tx_cleared);
    if (clear) begin
      load_ptr             <= '0;
      load_gray            <= '0;
      shown_ptr            <= '0;
      read_gray[PTR_W-1:0] <= '0;
    end else begin
      if (read) begin
        load_ptr  <= load_ptr + 1'b1;
        load_gray <= to_gray(load_ptr + 1'b1);
      end
      if (map_valid) begin
        shown_ptr            <= shown_ptr + 1'b1;
        read_gray[PTR_W-1:0] <= to_gray(shown_ptr + 1'b1);
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_run) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= read;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!empty) begin
      {map_ctx, map_data} <= entry[load_ptr[INDEX_W-1:0]];
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (fab_held !== 1'b0) || !push || (PTR_W'(write_ptr - fifo_freed) < PTR_W'(FIFO_DEPTH)));

endmodule
