// Asynchronous FIFO that carries demapper words from rx_clk into fab_clk.
module ingress_cdc
  import sar_pkg::*;
#(
  parameter int INDEX_W = 4
) (
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,        // raw pin
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fab_rst_n_raw,   // raw pin
  input  logic                 test_mode,

  // DEMAPPER SIDE
  input  logic [127:0]         demap_data,
  input  logic [CTX_W-1:0]     demap_ctx,
  input  logic                 demap_valid,
  output logic [15:0]          rx_drop_gray,

  // FABRIC SIDE
  output logic                 word_valid,
  output logic [CTX_W-1:0]     word_ctx,
  output logic [INDEX_W-1:0]   word_index,
  input  logic                 word_take,
  output logic                 word_flush,
  input  logic [(1<<INDEX_W)-1:0] release_select,   // one-hot entry
  output logic [127:0]         release_data,
  input  logic                 release_word
);

  localparam int DEPTH = 1 << INDEX_W;
  localparam int PTR_W = INDEX_W + 1;
  localparam int ENTRY_W = CTX_W + 128;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // UNIT RESET
  // Either pin stops the rx side at once. Each side holds its Gray pointer when it
  // stops, and one edge later raises a held flag beside it. A side clears its pointer
  // only once it sees the other side's flag, and lowers its own flag once its reset
  // has ended and its pointer is clear. The fab side raises its flag when it sees the
  // rx side's, so it takes no word from a pointer that the rx side is clearing.
  logic unit_rst_n;
  logic rx_unit_rst_n;

  assign unit_rst_n = rx_rst_n & fab_rst_n_raw;

  sar_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (unit_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_unit_rst_n)
  );

  // CROSSING POINTERS
  // Bit PTR_W of each is the side's held flag.
  logic [PTR_W:0] write_gray;
  logic [PTR_W:0] write_gray_fab;
  logic [PTR_W:0] free_gray;
  logic [PTR_W:0] free_gray_rx;

  // PIN REGISTERS
  logic [127:0]     pin_data;
  logic [CTX_W-1:0] pin_ctx;
  logic             pin_valid;

  always_ff @(posedge rx_clk) begin
    pin_data <= demap_data;
    pin_ctx  <= demap_ctx;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_unit_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= demap_valid;
    end
  end

  // RX SIDE STATE
  logic rx_stopped;    // the unit reset was low at the last edge
  logic rx_cleared;    // the pointer was cleared at the last edge
  logic fab_held_rx;
  logic clear;

  assign fab_held_rx = free_gray_rx[PTR_W];
  assign clear       = write_gray[PTR_W] && fab_held_rx;

  // WRITE POINTER
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] free_ptr_rx;
  logic             full;
  logic             push;

  assign free_ptr_rx = from_gray(free_gray_rx[PTR_W-1:0]);
  assign full = (write_ptr[INDEX_W] != free_ptr_rx[INDEX_W])
             && (write_ptr[INDEX_W-1:0] == free_ptr_rx[INDEX_W-1:0]);
  assign push = pin_valid && !full && !write_gray[PTR_W] && !fab_held_rx;

  always_ff @(posedge rx_clk) begin
    rx_stopped        <= !rx_unit_rst_n;
    rx_cleared        <= clear;
    write_gray[PTR_W] <= rx_stopped || (write_gray[PTR_W] && !rx_cleared);
    if (clear) begin
      write_ptr              <= '0;
      write_gray[PTR_W-1:0]  <= '0;
    end else if (push) begin
      write_ptr              <= write_ptr + 1'b1;
      write_gray[PTR_W-1:0]  <= to_gray(write_ptr + 1'b1);
    end
  end

  // WORD STORE
  logic [ENTRY_W-1:0] entry_q [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    sar_clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (push && (write_ptr[INDEX_W-1:0] == INDEX_W'(e))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {pin_ctx, pin_data};
    end

    assign entry_q[e] = entry;
  end

  // RX DROP COUNT
  logic [15:0] drop_count;
  logic [15:0] drop_next;
  logic [15:0] drop_gray;

  assign drop_next = drop_count + 16'd1;

  always_ff @(posedge rx_clk) begin
    if (!rx_unit_rst_n) begin
      drop_count <= '0;
      drop_gray  <= '0;
    end else if (pin_valid && full) begin
      drop_count <= drop_next;
      drop_gray  <= drop_next ^ (drop_next >> 1);
    end
  end

  // CROSSINGS
  for (genvar i = 0; i <= PTR_W; i++) begin : g_pointer_sync
    sar_sync u_write_sync (
      .clk (clk),
      .d   (write_gray[i]),
      .q   (write_gray_fab[i])
    );

    sar_sync u_free_sync (
      .clk (rx_clk),
      .d   (free_gray[i]),
      .q   (free_gray_rx[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_drop_sync
    sar_sync u_drop_sync (
      .clk (clk),
      .d   (drop_gray[i]),
      .q   (rx_drop_gray[i])
    );
  end

  // FAB SIDE STATE
  // Words taken before the flush still release their entries for a few cycles, so
  // the fab side stays held for DRAIN cycles at least, with its pointers at zero.
  localparam int DRAIN = 7;

  logic       fab_held;
  logic       rx_held;       // rx side's flag, fab_clk
  logic       rx_seen;       // rx side seen held since the fab side last ran
  logic [2:0] held_cycles;

  assign fab_held   = free_gray[PTR_W];
  assign rx_held    = write_gray_fab[PTR_W];
  assign word_flush = fab_held;

  always_ff @(posedge clk) begin
    rx_seen <= rx_held || (rx_seen && fab_held);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_held) begin
      held_cycles <= '0;
    end else if (held_cycles != 3'(DRAIN)) begin
      held_cycles <= held_cycles + 1'b1;
    end
  end

  // READ SIDE
  // Words are issued at the head and freed in the same order once their data is taken,
  // so the writer sees only the free pointer.
  logic [PTR_W-1:0] write_ptr_fab;
  logic [PTR_W-1:0] issue_ptr;
  logic [PTR_W-1:0] free_ptr;

  assign write_ptr_fab = from_gray(write_gray_fab[PTR_W-1:0]);
  assign word_valid   = !fab_held && (issue_ptr != write_ptr_fab);
  assign word_ctx     = entry_q[issue_ptr[INDEX_W-1:0]][ENTRY_W-1:128];
  assign word_index   = issue_ptr[INDEX_W-1:0];
  always_comb begin
    release_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      release_data = release_data | (entry_q[e][127:0] & {128{release_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    free_gray[PTR_W] <= !rst_n || rx_held
                     || (fab_held && !(rx_seen && held_cycles == 3'(DRAIN)));
    if (fab_held) begin
      issue_ptr             <= '0;
      free_ptr              <= '0;
      free_gray[PTR_W-1:0]  <= '0;
    end else begin
      if (word_take) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
      if (release_word) begin
        free_ptr              <= free_ptr + 1'b1;
        free_gray[PTR_W-1:0]  <= to_gray(free_ptr + 1'b1);
      end
    end
  end

endmodule
