// Top level of the segmentation and reassembly block: four port partitions, planes, banks and APB.
module sar_top
  import sar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst0_n,
  input  logic         rx_rst1_n,
  input  logic         rx_rst2_n,
  input  logic         rx_rst3_n,
  input  logic         tx_clk0,
  input  logic         tx_clk1,
  input  logic         tx_clk2,
  input  logic         tx_clk3,
  input  logic         tx_rst0_n,
  input  logic         tx_rst1_n,
  input  logic         tx_rst2_n,
  input  logic         tx_rst3_n,
  input  logic         pclk,
  input  logic         prst_n,

  // FABRIC PLANES
  output logic [255:0] plane0_tx_data,
  output logic         plane0_tx_sop,
  output logic         plane0_tx_mark,
  output logic         plane0_tx_valid,
  output logic [255:0] plane1_tx_data,
  output logic         plane1_tx_sop,
  output logic         plane1_tx_mark,
  output logic         plane1_tx_valid,
  input  logic [255:0] plane0_rx_data,
  input  logic         plane0_rx_sop,
  input  logic         plane0_rx_mark,
  input  logic         plane0_rx_valid,
  input  logic [255:0] plane1_rx_data,
  input  logic         plane1_rx_sop,
  input  logic         plane1_rx_mark,
  input  logic         plane1_rx_valid,

  // DEMAPPER
  input  logic [127:0] demap0_data,
  input  logic [6:0]   demap0_ctx,
  input  logic         demap0_valid,
  input  logic [127:0] demap1_data,
  input  logic [6:0]   demap1_ctx,
  input  logic         demap1_valid,
  input  logic [127:0] demap2_data,
  input  logic [6:0]   demap2_ctx,
  input  logic         demap2_valid,
  input  logic [127:0] demap3_data,
  input  logic [6:0]   demap3_ctx,
  input  logic         demap3_valid,

  // MAPPER
  output logic [127:0] map0_data,
  output logic [6:0]   map0_ctx,
  output logic         map0_valid,
  output logic [127:0] map1_data,
  output logic [6:0]   map1_ctx,
  output logic         map1_valid,
  output logic [127:0] map2_data,
  output logic [6:0]   map2_ctx,
  output logic         map2_valid,
  output logic [127:0] map3_data,
  output logic [6:0]   map3_ctx,
  output logic         map3_valid,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  apb_paddr,      // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  scan_in,        // chains 0 to 15 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0]  scan_out
);

  // RESETS
  logic                       fab_rst_sync_n;
  logic                       p_rst_sync_n;

  // PORT CONTROL
  logic [3:0]                 port_enable;
  logic [3:0]                 port_ready;
  logic [3:0]                 port_gate_enable;
  logic [3:0]                 port_clk;
  logic [3:0]                 port_rst_n;
  logic [3:0]                 partition_rst_n;
  logic [3:0]                 partition_fab_rst_n;
  logic [3:0]                 reset_done;

  // CELLS AND ROUNDS
  logic [3:0]                 slot_sync;
  logic [3:0]                 slot_end;
  logic                       egress_sync;
  logic [3:0][127:0]          cell_data;
  logic [3:0]                 cell_first;
  logic [3:0]                 cell_valid;
  logic [1:0][255:0]          plane_tx_data;
  logic [1:0]                 plane_tx_sop;
  logic [1:0]                 plane_tx_mark;
  logic [1:0]                 plane_tx_valid;
  logic [1:0]                 lane_valid;
  logic [1:0]                 lane_sop;
  logic [255:0]               lane_data0;
  logic [255:0]               lane_data1;
  logic                       locked;
  logic [7:0]                 last_frame;
  logic                       lock_release;

  // EGRESS WRITES AND READS
  logic [3:0]                 wreq_valid;
  logic [3:0][CTX_W-1:0]      wreq_ctx;
  logic [3:0][COUNT_W-1:0]    wreq_count;
  logic [3:0][SEQ_W-1:0]      wreq_seq;
  logic [3:0]                 wgnt_valid;
  logic [3:0]                 wgnt_accept;
  logic [3:0][EG_ADDR_W-1:0]  wgnt_addr;
  logic [3:0][4:0]            wgnt_offset;
  logic [3:0][EG_ADDR_W-1:0]  wgnt_base;
  logic [3:0][EG_ADDR_W-1:0]  wgnt_last;
  logic [3:0]                 wdone_valid;
  logic [3:0][CTX_W-1:0]      wdone_ctx;
  logic [3:0][COUNT_W-1:0]    wdone_count;
  logic [3:0]                 rreq_valid;
  logic [3:0][EG_ADDR_W-1:0]  rreq_addr;
  logic [3:0][255:0]          rdata;
  logic [3:0]                 rdata_valid;
  logic [3:0]                 pair_clk_en;
  logic [3:0]                 pair_gclk;

  // CONFIGURATION
  logic [3:0]                 cfg_req;
  logic                       cfg_write;
  logic [9:0]                 cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [3:0]                 cfg_ack;
  logic [3:0][31:0]           cfg_rdata;
  logic [1:0]                 instance_id;
  logic [9:0]                 egress_offset;
  logic [3:0]                 rx_filter;
  logic [1:0]                 fab_instance_id;
  logic [9:0]                 fab_egress_offset;
  logic [3:0]                 fab_rx_filter;
  logic [3:0]                 port_ready_pclk;
  logic                       bridge_request;
  logic [15:2]                bridge_addr;
  logic                       bridge_write;
  logic [31:0]                bridge_wdata;
  logic                       bridge_done;
  logic [31:0]                bridge_rdata;
  logic                       bridge_error;
  logic                       bridge_down;
  logic [3:0]                 status_word;
  logic [31:0]                status_data;

  // EVENTS
  logic                       ev_marker_miss;
  logic                       ev_align_loss;
  logic [1:0]                 ev_header_err;
  logic [1:0]                 ev_filtered;
  logic [1:0]                 ev_congestion_drop;
  logic [1:0]                 ev_cells_rx;
  logic [1:0]                 ev_cells_tx;

  // RESET SYNCHRONIZERS
  sar_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  sar_reset_sync u_p_reset (
    .clk       (pclk),
    .rst_in_n  (prst_n),
    .test_mode (test_mode),
    .rst_out_n (p_rst_sync_n)
  );

  // REGIONAL CLOCK GATES

  sar_clock_gate u_gate_port0 (
    .clk       (fab_clk),
    .enable    (port_gate_enable[0]),
    .test_mode (test_mode),
    .gclk      (port_clk[0])
  );

  sar_clock_gate u_gate_port1 (
    .clk       (fab_clk),
    .enable    (port_gate_enable[1]),
    .test_mode (test_mode),
    .gclk      (port_clk[1])
  );

  sar_clock_gate u_gate_port2 (
    .clk       (fab_clk),
    .enable    (port_gate_enable[2]),
    .test_mode (test_mode),
    .gclk      (port_clk[2])
  );

  sar_clock_gate u_gate_port3 (
    .clk       (fab_clk),
    .enable    (port_gate_enable[3]),
    .test_mode (test_mode),
    .gclk      (port_clk[3])
  );

  sar_clock_gate u_gate_pair0 (
    .clk       (fab_clk),
    .enable    (pair_clk_en[0]),
    .test_mode (test_mode),
    .gclk      (pair_gclk[0])
  );

  sar_clock_gate u_gate_pair1 (
    .clk       (fab_clk),
    .enable    (pair_clk_en[1]),
    .test_mode (test_mode),
    .gclk      (pair_gclk[1])
  );

  sar_clock_gate u_gate_pair2 (
    .clk       (fab_clk),
    .enable    (pair_clk_en[2]),
    .test_mode (test_mode),
    .gclk      (pair_gclk[2])
  );

  sar_clock_gate u_gate_pair3 (
    .clk       (fab_clk),
    .enable    (pair_clk_en[3]),
    .test_mode (test_mode),
    .gclk      (pair_gclk[3])
  );
  // PORT SEQUENCERS
  port_sequencer u_port_sequencer0 (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .port_enable (port_enable[0]),
    .reset_done  (reset_done[0]),
    .slot_end    (slot_end[0]),
    .gate_enable (port_gate_enable[0]),
    .port_rst_n  (port_rst_n[0]),
    .ready       (port_ready[0])
  );

  port_sequencer u_port_sequencer1 (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .port_enable (port_enable[1]),
    .reset_done  (reset_done[1]),
    .slot_end    (slot_end[1]),
    .gate_enable (port_gate_enable[1]),
    .port_rst_n  (port_rst_n[1]),
    .ready       (port_ready[1])
  );

  port_sequencer u_port_sequencer2 (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .port_enable (port_enable[2]),
    .reset_done  (reset_done[2]),
    .slot_end    (slot_end[2]),
    .gate_enable (port_gate_enable[2]),
    .port_rst_n  (port_rst_n[2]),
    .ready       (port_ready[2])
  );

  port_sequencer u_port_sequencer3 (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .port_enable (port_enable[3]),
    .reset_done  (reset_done[3]),
    .slot_end    (slot_end[3]),
    .gate_enable (port_gate_enable[3]),
    .port_rst_n  (port_rst_n[3]),
    .ready       (port_ready[3])
  );
  // PARTITION RESET REGISTERS
  // A second register lets the placer split the long wire from the hub to the
  // far partitions. The partition synchronizes the release, so the extra cycle
  // only delays both edges. Each register runs on its partition's feed, which
  // arrives with the partition's pin rather than with the top's registers, so
  // that the partition's deep reset paths start as early as its own. The
  // sequencer keeps the gate open while either edge passes, and during reset.
  for (genvar port = 0; port < 4; port++) begin : g_partition_reset
    always_ff @(posedge port_clk[port]) begin
      if (!fab_rst_sync_n) begin
        partition_rst_n[port] <= 1'b0;
      end else begin
        partition_rst_n[port] <= port_rst_n[port];
      end
    end
  end

  // The top's fab reset pin also holds every partition in reset at once,
  // before the partition's gated feed first clocks its register. The
  // partition takes its pin only into reset synchronizers.
  assign partition_fab_rst_n = partition_rst_n & {4{fab_rst_n}};

  // PORT PARTITIONS
  sar_port u_port0 (
    .fab_clk     (port_clk[0]),
    .rx_clk      (rx_clk0),
    .tx_clk      (tx_clk0),
    .fab_rst_n   (partition_fab_rst_n[0]),
    .rx_rst_n    (rx_rst0_n),
    .tx_rst_n    (tx_rst0_n),
    .demap_data  (demap0_data),
    .demap_ctx   (demap0_ctx),
    .demap_valid (demap0_valid),
    .map_data    (map0_data),
    .map_ctx     (map0_ctx),
    .map_valid   (map0_valid),
    .slot_sync   (slot_sync[0]),
    .egress_sync (egress_sync),
    .cell_data   (cell_data[0]),
    .cell_first  (cell_first[0]),
    .cell_valid  (cell_valid[0]),
    .wreq_valid  (wreq_valid[0]),
    .wreq_ctx    (wreq_ctx[0]),
    .wreq_count  (wreq_count[0]),
    .wreq_seq    (wreq_seq[0]),
    .wgnt_valid  (wgnt_valid[0]),
    .wgnt_accept (wgnt_accept[0]),
    .wgnt_addr   (wgnt_addr[0]),
    .wgnt_offset (wgnt_offset[0]),
    .wgnt_base   (wgnt_base[0]),
    .wgnt_last   (wgnt_last[0]),
    .wdone_valid (wdone_valid[0]),
    .wdone_ctx   (wdone_ctx[0]),
    .wdone_count (wdone_count[0]),
    .rreq_valid  (rreq_valid[0]),
    .rreq_addr   (rreq_addr[0]),
    .rdata       (rdata[0]),
    .rdata_valid (rdata_valid[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .reset_done  (reset_done[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );

  sar_port u_port1 (
    .fab_clk     (port_clk[1]),
    .rx_clk      (rx_clk1),
    .tx_clk      (tx_clk1),
    .fab_rst_n   (partition_fab_rst_n[1]),
    .rx_rst_n    (rx_rst1_n),
    .tx_rst_n    (tx_rst1_n),
    .demap_data  (demap1_data),
    .demap_ctx   (demap1_ctx),
    .demap_valid (demap1_valid),
    .map_data    (map1_data),
    .map_ctx     (map1_ctx),
    .map_valid   (map1_valid),
    .slot_sync   (slot_sync[1]),
    .egress_sync (egress_sync),
    .cell_data   (cell_data[1]),
    .cell_first  (cell_first[1]),
    .cell_valid  (cell_valid[1]),
    .wreq_valid  (wreq_valid[1]),
    .wreq_ctx    (wreq_ctx[1]),
    .wreq_count  (wreq_count[1]),
    .wreq_seq    (wreq_seq[1]),
    .wgnt_valid  (wgnt_valid[1]),
    .wgnt_accept (wgnt_accept[1]),
    .wgnt_addr   (wgnt_addr[1]),
    .wgnt_offset (wgnt_offset[1]),
    .wgnt_base   (wgnt_base[1]),
    .wgnt_last   (wgnt_last[1]),
    .wdone_valid (wdone_valid[1]),
    .wdone_ctx   (wdone_ctx[1]),
    .wdone_count (wdone_count[1]),
    .rreq_valid  (rreq_valid[1]),
    .rreq_addr   (rreq_addr[1]),
    .rdata       (rdata[1]),
    .rdata_valid (rdata_valid[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .reset_done  (reset_done[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );

  sar_port u_port2 (
    .fab_clk     (port_clk[2]),
    .rx_clk      (rx_clk2),
    .tx_clk      (tx_clk2),
    .fab_rst_n   (partition_fab_rst_n[2]),
    .rx_rst_n    (rx_rst2_n),
    .tx_rst_n    (tx_rst2_n),
    .demap_data  (demap2_data),
    .demap_ctx   (demap2_ctx),
    .demap_valid (demap2_valid),
    .map_data    (map2_data),
    .map_ctx     (map2_ctx),
    .map_valid   (map2_valid),
    .slot_sync   (slot_sync[2]),
    .egress_sync (egress_sync),
    .cell_data   (cell_data[2]),
    .cell_first  (cell_first[2]),
    .cell_valid  (cell_valid[2]),
    .wreq_valid  (wreq_valid[2]),
    .wreq_ctx    (wreq_ctx[2]),
    .wreq_count  (wreq_count[2]),
    .wreq_seq    (wreq_seq[2]),
    .wgnt_valid  (wgnt_valid[2]),
    .wgnt_accept (wgnt_accept[2]),
    .wgnt_addr   (wgnt_addr[2]),
    .wgnt_offset (wgnt_offset[2]),
    .wgnt_base   (wgnt_base[2]),
    .wgnt_last   (wgnt_last[2]),
    .wdone_valid (wdone_valid[2]),
    .wdone_ctx   (wdone_ctx[2]),
    .wdone_count (wdone_count[2]),
    .rreq_valid  (rreq_valid[2]),
    .rreq_addr   (rreq_addr[2]),
    .rdata       (rdata[2]),
    .rdata_valid (rdata_valid[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .reset_done  (reset_done[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  sar_port u_port3 (
    .fab_clk     (port_clk[3]),
    .rx_clk      (rx_clk3),
    .tx_clk      (tx_clk3),
    .fab_rst_n   (partition_fab_rst_n[3]),
    .rx_rst_n    (rx_rst3_n),
    .tx_rst_n    (tx_rst3_n),
    .demap_data  (demap3_data),
    .demap_ctx   (demap3_ctx),
    .demap_valid (demap3_valid),
    .map_data    (map3_data),
    .map_ctx     (map3_ctx),
    .map_valid   (map3_valid),
    .slot_sync   (slot_sync[3]),
    .egress_sync (egress_sync),
    .cell_data   (cell_data[3]),
    .cell_first  (cell_first[3]),
    .cell_valid  (cell_valid[3]),
    .wreq_valid  (wreq_valid[3]),
    .wreq_ctx    (wreq_ctx[3]),
    .wreq_count  (wreq_count[3]),
    .wreq_seq    (wreq_seq[3]),
    .wgnt_valid  (wgnt_valid[3]),
    .wgnt_accept (wgnt_accept[3]),
    .wgnt_addr   (wgnt_addr[3]),
    .wgnt_offset (wgnt_offset[3]),
    .wgnt_base   (wgnt_base[3]),
    .wgnt_last   (wgnt_last[3]),
    .wdone_valid (wdone_valid[3]),
    .wdone_ctx   (wdone_ctx[3]),
    .wdone_count (wdone_count[3]),
    .rreq_valid  (rreq_valid[3]),
    .rreq_addr   (rreq_addr[3]),
    .rdata       (rdata[3]),
    .rdata_valid (rdata_valid[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .reset_done  (reset_done[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[79:64]),
    .scan_out    (scan_out[79:64])
  );

  // APB AND CONFIGURATION BRIDGE
  apb_regs u_apb_regs (
    .clk            (pclk),
    .rst_n          (p_rst_sync_n),
    .paddr          (apb_paddr[15:2]),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .port_enable    (port_enable),
    .instance_id    (instance_id),
    .egress_offset  (egress_offset),
    .rx_filter      (rx_filter),
    .port_ready     (port_ready_pclk),
    .bridge_request (bridge_request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .bridge_down    (bridge_down)
  );

  cfg_bridge u_cfg_bridge (
    .pclk            (pclk),
    .p_rst_n         (p_rst_sync_n),
    .request         (bridge_request),
    .request_addr    (bridge_addr),
    .request_write   (bridge_write),
    .request_wdata   (bridge_wdata),
    .done            (bridge_done),
    .done_rdata      (bridge_rdata),
    .done_error      (bridge_error),
    .down            (bridge_down),
    .port_ready_pclk (port_ready_pclk),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .fab_rst_pin_n   (fab_rst_n),
    .test_mode       (test_mode),
    .port_ready      (port_ready),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .status_word     (status_word),
    .status_data     (status_data)
  );

  config_mirror u_config_mirror (
    .pclk              (pclk),
    .p_rst_n           (p_rst_sync_n),
    .instance_id       (instance_id),
    .egress_offset     (egress_offset),
    .rx_filter         (rx_filter),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .fab_instance_id   (fab_instance_id),
    .fab_egress_offset (fab_egress_offset),
    .fab_rx_filter     (fab_rx_filter)
  );

  event_counters u_event_counters (
    .clk                (fab_clk),
    .rst_n              (fab_rst_sync_n),
    .ev_marker_miss     (ev_marker_miss),
    .ev_align_loss      (ev_align_loss),
    .ev_header_err      (ev_header_err),
    .ev_filtered        (ev_filtered),
    .ev_congestion_drop (ev_congestion_drop),
    .ev_cells_rx        (ev_cells_rx),
    .ev_cells_tx        (ev_cells_tx),
    .locked             (locked),
    .last_frame         (last_frame),
    .read_word          (status_word),
    .read_data          (status_data)
  );

  // INGRESS PLANES
  cell_sprayer u_cell_sprayer (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .port_ready  (port_ready),
    .cell_data   (cell_data),
    .cell_first  (cell_first),
    .cell_valid  (cell_valid),
    .slot_sync   (slot_sync),
    .slot_end    (slot_end),
    .plane_data  (plane_tx_data),
    .plane_sop   (plane_tx_sop),
    .plane_mark  (plane_tx_mark),
    .plane_valid (plane_tx_valid),
    .ev_cells_tx (ev_cells_tx)
  );

  assign plane0_tx_data  = plane_tx_data[0];
  assign plane0_tx_sop   = plane_tx_sop[0];
  assign plane0_tx_mark  = plane_tx_mark[0];
  assign plane0_tx_valid = plane_tx_valid[0];
  assign plane1_tx_data  = plane_tx_data[1];
  assign plane1_tx_sop   = plane_tx_sop[1];
  assign plane1_tx_mark  = plane_tx_mark[1];
  assign plane1_tx_valid = plane_tx_valid[1];

  // EGRESS PLANES
  plane_aligner u_plane_aligner (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .rx_data        ({plane1_rx_data, plane0_rx_data}),
    .rx_sop         ({plane1_rx_sop, plane0_rx_sop}),
    .rx_mark        ({plane1_rx_mark, plane0_rx_mark}),
    .rx_valid       ({plane1_rx_valid, plane0_rx_valid}),
    .lane_valid     (lane_valid),
    .lane_sop       (lane_sop),
    .lane_data0     (lane_data0),
    .lane_data1     (lane_data1),
    .locked         (locked),
    .last_frame     (last_frame),
    .lock_release   (lock_release),
    .ev_marker_miss (ev_marker_miss),
    .ev_align_loss  (ev_align_loss)
  );

  egress_round_timer u_egress_round_timer (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .lock_release   (lock_release),
    .egress_offset  (fab_egress_offset),
    .egress_sync    (egress_sync)
  );

  egress_path u_egress_path (
    .clk                (fab_clk),
    .rst_n              (fab_rst_sync_n),
    .test_mode          (test_mode),
    .lane_valid         (lane_valid),
    .lane_sop           (lane_sop),
    .lane_data0         (lane_data0),
    .lane_data1         (lane_data1),
    .instance_id        (fab_instance_id),
    .rx_filter          (fab_rx_filter),
    .port_ready         (port_ready),
    .pair_gclk          (pair_gclk),
    .pair_clk_en        (pair_clk_en),
    .ev_header_err      (ev_header_err),
    .ev_filtered        (ev_filtered),
    .ev_congestion_drop (ev_congestion_drop),
    .ev_cells_rx        (ev_cells_rx),
    .wreq_valid         (wreq_valid),
    .wreq_ctx           (wreq_ctx),
    .wreq_count         (wreq_count),
    .wreq_seq           (wreq_seq),
    .wgnt_valid         (wgnt_valid),
    .wgnt_accept        (wgnt_accept),
    .wgnt_addr          (wgnt_addr),
    .wgnt_offset        (wgnt_offset),
    .wgnt_base          (wgnt_base),
    .wgnt_last          (wgnt_last),
    .wdone_valid        (wdone_valid),
    .wdone_ctx          (wdone_ctx),
    .wdone_count        (wdone_count),
    .rreq_valid         (rreq_valid),
    .rreq_addr          (rreq_addr),
    .rdata              (rdata),
    .rdata_valid        (rdata_valid)
  );

  // TOP SCAN CHAINS
  assign scan_out[15:0] = '0;

endmodule
