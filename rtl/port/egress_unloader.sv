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
  input  logic                 tx_rst_n_raw,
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
  // Each side also holds the other side's reset, so both stay flushed until both are out.
  logic tx_alive;      // fab_clk
  logic fab_alive;     // tx_clk
  logic fab_run;
  logic tx_run;

  sar_reset_sync u_tx_into_fab (
    .clk       (clk),
    .rst_in_n  (tx_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (tx_alive)
  );

  sar_reset_sync u_fab_into_tx (
    .clk       (tx_clk),
    .rst_in_n  (fab_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (fab_alive)
  );

  assign fab_run    = rst_n && tx_alive;
  assign tx_run     = tx_rst_n && fab_alive;
  assign fifo_flush = !fab_run;

  // STORAGE
  logic [FIFO_DEPTH-1:0][CTX_W+127:0] entry;

  // WRITE SIDE
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_gray;
  logic             push;

  assign push = unit_valid && fab_run;

  // Push implies fab_run. An else-if would give two exclusive branches, which the
  // equivalence reference reads as a select with an unknown default.
  always_ff @(posedge clk) begin
    if (!fab_run) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr + PTR_W'(push);
      write_gray <= to_gray(write_ptr + PTR_W'(push));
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

  // READ POINTER INTO FAB_CLK
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_fab;
  logic [PTR_W-1:0] freed_next;

  for (genvar b = 0; b < PTR_W; b++) begin : g_read_sync
    sar_sync u_sync (
      .clk (clk),
      .d   (read_gray[b]),
      .q   (read_gray_fab[b])
    );
  end

  assign freed_next = from_gray(read_gray_fab);

  always_ff @(posedge clk) begin
    if (!fab_run) begin
      fifo_freed  <= '0;
      ev_eg_words <= '0;
    end else begin
      fifo_freed  <= freed_next;
      ev_eg_words <= 2'(freed_next - fifo_freed);
    end
  end

  // WRITE POINTER INTO TX_CLK
  logic [PTR_W-1:0] write_gray_tx;

  for (genvar b = 0; b < PTR_W; b++) begin : g_write_sync
    sar_sync u_sync (
      .clk (tx_clk),
      .d   (write_gray[b]),
      .q   (write_gray_tx[b])
    );
  end

  // READ SIDE
  logic [PTR_W-1:0] read_ptr;
  logic             empty;

  assign empty = read_gray == write_gray_tx;

  always_ff @(posedge tx_clk) begin
    if (!tx_run) begin
      read_ptr  <= '0;
      read_gray <= '0;
      map_valid <= 1'b0;
    end else begin
      map_valid <= !empty;
      if (!empty) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!empty) begin
      {map_ctx, map_data} <= entry[read_ptr[INDEX_W-1:0]];
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk)
    (fab_run !== 1'b1) || !push || (PTR_W'(write_ptr - fifo_freed) < PTR_W'(FIFO_DEPTH)));

endmodule
