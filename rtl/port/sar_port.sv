// Port partition: one line port's segmentation, reassembly and configuration.
module sar_port
  import sar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                 fab_clk,
  input  logic                 rx_clk,
  input  logic                 tx_clk,
  input  logic                 fab_rst_n,
  input  logic                 rx_rst_n,
  input  logic                 tx_rst_n,

  // LINE SIDE
  input  logic [127:0]         demap_data,
  input  logic [CTX_W-1:0]     demap_ctx,
  input  logic                 demap_valid,
  output logic [127:0]         map_data,
  output logic [CTX_W-1:0]     map_ctx,
  output logic                 map_valid,

  // ROUNDS
  input  logic                 slot_sync,
  input  logic                 egress_sync,

  // CELLS TO THE TOP
  output logic [127:0]         cell_data,
  output logic                 cell_first,
  output logic                 cell_valid,

  // EGRESS WRITES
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

  // EGRESS READS
  output logic                 rreq_valid,
  output logic [EG_ADDR_W-1:0] rreq_addr,
  input  logic [255:0]         rdata,
  input  logic                 rdata_valid,

  // CONFIGURATION
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [9:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic                 reset_done,

  // TEST
  // Scan enable and scan inputs reach the flops only once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 test_mode,
  output logic [15:0]          scan_out
);

  localparam int TX_FIFO_DEPTH = 16;   // covers the credit loop at the mapper rate
  localparam int FREED_W       = $clog2(TX_FIFO_DEPTH) + 1;

  // RESETS
  logic fab_rst_n_sync;
  logic rx_rst_n_sync;
  logic tx_rst_n_sync;

  sar_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n_sync)
  );

  sar_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n_sync)
  );

  sar_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_in_n  (tx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n_sync)
  );

  // The pacer clears its register file before the partition reports ready
  logic pacer_ready;

  always_ff @(posedge fab_clk) begin
    reset_done <= fab_rst_n_sync && pacer_ready;
  end

  // The flow stitches the chains
  assign scan_out = '0;

  // TABLE BUS
  logic        tbl_write;
  logic        tbl_read;
  logic [9:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata_ingress;
  logic [31:0] tbl_rdata_admit;
  logic [31:0] tbl_rdata_calendar;
  logic [31:0] tbl_rdata_pacer;

  // EVENTS
  logic [1:0]  ev_in_words;
  logic        ev_in_drop_unprov;
  logic        ev_in_drop_ring;
  logic        ev_in_discard_wait;
  logic        ev_in_underrun;
  logic        ev_cell_sent;
  logic [15:0] rx_drop_gray;
  logic        ev_eg_accept;
  logic        ev_eg_drop_space;
  logic        ev_eg_drop_disabled;
  logic        ev_eg_seq_gap;
  logic [1:0]  ev_eg_words;
  logic        ev_eg_underrun;

  // INGRESS
  ingress_path u_ingress (
    .clk                (fab_clk),
    .rst_n              (fab_rst_n_sync),
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n_sync),
    .fab_rst_n_raw      (fab_rst_n),
    .test_mode          (test_mode),
    .demap_data         (demap_data),
    .demap_ctx          (demap_ctx),
    .demap_valid        (demap_valid),
    .slot_sync          (slot_sync),
    .cell_data          (cell_data),
    .cell_first         (cell_first),
    .cell_valid         (cell_valid),
    .tbl_write          (tbl_write),
    .tbl_read           (tbl_read),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata          (tbl_rdata_ingress),
    .ev_in_words        (ev_in_words),
    .ev_in_drop_unprov  (ev_in_drop_unprov),
    .ev_in_drop_ring    (ev_in_drop_ring),
    .ev_in_discard_wait (ev_in_discard_wait),
    .ev_in_underrun     (ev_in_underrun),
    .ev_cell_sent       (ev_cell_sent),
    .rx_drop_gray       (rx_drop_gray)
  );

  // EGRESS ADMISSION
  logic                 seq_valid;
  logic [CTX_W-1:0]     seq_ctx;
  logic [SEQ_W-1:0]     seq_number;
  logic                 done_valid;
  logic [CTX_W-1:0]     done_ctx;
  logic [COUNT_W-1:0]   done_count;
  logic                 clear_valid;
  logic [CTX_W-1:0]     clear_ctx;
  logic                 release_valid;
  logic [CTX_W-1:0]     release_ctx;
  logic                 release_generation;
  logic [EG_ADDR_W:0]   release_start;
  logic [3:0]           release_words;
  logic                 freed_valid;
  logic [CTX_W-1:0]     freed_ctx;
  logic                 freed_generation;
  logic [3:0]           freed_words;
  logic [CTX_W-1:0]     lookup_ctx;
  logic                 lookup_enable;
  logic                 lookup_generation;
  logic [EG_ADDR_W-1:0] lookup_base;
  logic [EG_ADDR_W-1:0] lookup_size;

  egress_admit u_egress_admit (
    .clk                 (fab_clk),
    .rst_n               (fab_rst_n_sync),
    .reset_done          (reset_done),
    .test_mode           (test_mode),
    .wreq_valid          (wreq_valid),
    .wreq_ctx            (wreq_ctx),
    .wreq_count          (wreq_count),
    .wreq_seq            (wreq_seq),
    .wgnt_valid          (wgnt_valid),
    .wgnt_accept         (wgnt_accept),
    .wgnt_addr           (wgnt_addr),
    .wgnt_offset         (wgnt_offset),
    .wgnt_base           (wgnt_base),
    .wgnt_last           (wgnt_last),
    .wdone_valid         (wdone_valid),
    .wdone_ctx           (wdone_ctx),
    .wdone_count         (wdone_count),
    .tbl_write           (tbl_write),
    .tbl_read            (tbl_read),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_rdata           (tbl_rdata_admit),
    .seq_valid           (seq_valid),
    .seq_ctx             (seq_ctx),
    .seq_number          (seq_number),
    .done_valid          (done_valid),
    .done_ctx            (done_ctx),
    .done_count          (done_count),
    .clear_valid         (clear_valid),
    .clear_ctx           (clear_ctx),
    .lookup_ctx          (lookup_ctx),
    .lookup_enable       (lookup_enable),
    .lookup_generation   (lookup_generation),
    .lookup_base         (lookup_base),
    .lookup_size         (lookup_size),
    .freed_valid         (freed_valid),
    .freed_ctx           (freed_ctx),
    .freed_generation    (freed_generation),
    .freed_words         (freed_words),
    .ev_eg_accept        (ev_eg_accept),
    .ev_eg_drop_space    (ev_eg_drop_space),
    .ev_eg_drop_disabled (ev_eg_drop_disabled)
  );

  // EGRESS CALENDAR
  logic              fetch_valid;
  logic              fetch_page;
  logic [SLOT_W-1:0] fetch_slot;

  egress_calendar u_egress_calendar (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n_sync),
    .egress_sync    (egress_sync),
    .tbl_write      (tbl_write),
    .tbl_read       (tbl_read),
    .tbl_addr       (tbl_addr),
    .tbl_wdata_page (tbl_wdata[0]),
    .tbl_rdata      (tbl_rdata_calendar),
    .fetch_valid    (fetch_valid),
    .fetch_page     (fetch_page),
    .fetch_slot     (fetch_slot)
  );

  // EGRESS PACER
  egress_pacer u_egress_pacer (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n_sync),
    .test_mode      (test_mode),
    .ready          (pacer_ready),
    .fetch_valid    (fetch_valid),
    .fetch_page     (fetch_page),
    .fetch_slot     (fetch_slot),
    .lookup_ctx     (lookup_ctx),
    .lookup_enable  (lookup_enable),
    .lookup_generation (lookup_generation),
    .lookup_base    (lookup_base),
    .lookup_size    (lookup_size),
    .seq_valid      (seq_valid),
    .seq_ctx        (seq_ctx),
    .seq_number     (seq_number),
    .done_valid     (done_valid),
    .done_ctx       (done_ctx),
    .done_count     (done_count),
    .clear_valid    (clear_valid),
    .clear_ctx      (clear_ctx),
    .tbl_write       (tbl_write),
    .tbl_read        (tbl_read),
    .tbl_addr        (tbl_addr),
    .tbl_wdata_entry (tbl_wdata[7:0]),
    .tbl_rdata       (tbl_rdata_pacer),
    .release_valid      (release_valid),
    .release_ctx        (release_ctx),
    .release_generation (release_generation),
    .release_start      (release_start),
    .release_words      (release_words),
    .ev_eg_seq_gap  (ev_eg_seq_gap),
    .ev_eg_underrun (ev_eg_underrun)
  );

  // EGRESS READER
  logic [255:0]       word_data;
  logic               unit_valid;
  logic [CTX_W-1:0]   unit_ctx;
  logic               unit_half;
  logic               fifo_flush;
  logic [FREED_W-1:0] fifo_freed;

  egress_reader #(
    .FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_egress_reader (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n_sync),
    .test_mode     (test_mode),
    .release_valid      (release_valid),
    .release_ctx        (release_ctx),
    .release_generation (release_generation),
    .release_start      (release_start),
    .release_words      (release_words),
    .freed_valid        (freed_valid),
    .freed_ctx          (freed_ctx),
    .freed_generation   (freed_generation),
    .freed_words        (freed_words),
    .rreq_valid    (rreq_valid),
    .rreq_addr     (rreq_addr),
    .rdata         (rdata),
    .rdata_valid   (rdata_valid),
    .word_data     (word_data),
    .unit_valid    (unit_valid),
    .unit_ctx      (unit_ctx),
    .unit_half     (unit_half),
    .fifo_flush    (fifo_flush),
    .fifo_freed    (fifo_freed)
  );

  // EGRESS UNLOADER
  egress_unloader #(
    .FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_egress_unloader (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n_sync),
    .fab_rst_n_raw (fab_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n_sync),
    .test_mode     (test_mode),
    .word_data     (word_data),
    .unit_valid    (unit_valid),
    .unit_ctx      (unit_ctx),
    .unit_half     (unit_half),
    .fifo_flush    (fifo_flush),
    .fifo_freed    (fifo_freed),
    .ev_eg_words   (ev_eg_words),
    .map_data      (map_data),
    .map_ctx       (map_ctx),
    .map_valid     (map_valid)
  );

  // CONFIGURATION
  port_config u_port_config (
    .clk                 (fab_clk),
    .rst_n               (fab_rst_n_sync),
    .reset_done          (reset_done),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .tbl_write           (tbl_write),
    .tbl_read            (tbl_read),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_rdata_ingress   (tbl_rdata_ingress),
    .tbl_rdata_admit     (tbl_rdata_admit),
    .tbl_rdata_calendar  (tbl_rdata_calendar),
    .tbl_rdata_pacer     (tbl_rdata_pacer),
    .ev_in_words         (ev_in_words),
    .ev_in_drop_unprov   (ev_in_drop_unprov),
    .ev_in_drop_ring     (ev_in_drop_ring),
    .ev_in_discard_wait  (ev_in_discard_wait),
    .ev_in_underrun      (ev_in_underrun),
    .ev_cell_sent        (ev_cell_sent),
    .rx_drop_gray        (rx_drop_gray),
    .ev_eg_accept        (ev_eg_accept),
    .ev_eg_drop_space    (ev_eg_drop_space),
    .ev_eg_drop_disabled (ev_eg_drop_disabled),
    .ev_eg_seq_gap       (ev_eg_seq_gap),
    .ev_eg_words         (ev_eg_words),
    .ev_eg_underrun      (ev_eg_underrun)
  );

endmodule
