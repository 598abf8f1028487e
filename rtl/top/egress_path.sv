// Egress write and read path of the top: dispatch, bank writers and the four bank pairs.
module egress_path
  import sar_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            test_mode,   // no local clock gate in this unit
  /* verilator lint_on UNUSEDSIGNAL */

  // aligned cells
  input  logic [1:0]                      lane_valid,
  input  logic [1:0]                      lane_sop,
  input  logic [255:0]                    lane_data0,
  input  logic [255:0]                    lane_data1,

  input  logic [1:0]                      instance_id,
  input  logic [3:0]                      rx_filter,
  input  logic [3:0]                      port_ready,

  // pair clocks
  input  logic [3:0]                      pair_gclk,
  output logic [3:0]                      pair_clk_en,

  // counter events, cells per cycle
  output logic [1:0]                      ev_header_err,
  output logic [1:0]                      ev_filtered,
  output logic [1:0]                      ev_congestion_drop,
  output logic [1:0]                      ev_cells_rx,

  // partition pins, index p is port p
  output logic [3:0]                      wreq_valid,
  output logic [3:0][CTX_W-1:0]           wreq_ctx,
  output logic [3:0][COUNT_W-1:0]         wreq_count,
  output logic [3:0][SEQ_W-1:0]           wreq_seq,
  input  logic [3:0]                      wgnt_valid,
  input  logic [3:0]                      wgnt_accept,
  input  logic [3:0][EG_ADDR_W-1:0]       wgnt_addr,
  input  logic [3:0][4:0]                 wgnt_offset,
  input  logic [3:0][EG_ADDR_W-1:0]       wgnt_base,
  input  logic [3:0][EG_ADDR_W-1:0]       wgnt_last,
  output logic [3:0]                      wdone_valid,
  output logic [3:0][CTX_W-1:0]           wdone_ctx,
  output logic [3:0][COUNT_W-1:0]         wdone_count,
  input  logic [3:0]                      rreq_valid,
  input  logic [3:0][EG_ADDR_W-1:0]       rreq_addr,
  output logic [3:0][255:0]               rdata,
  output logic [3:0]                      rdata_valid
);

  localparam int QUEUE_DEPTH = 4;   // words per bank write queue

  // DISPATCH
  logic [3:0]   room;
  logic [255:0] lane0_data;
  logic         lane0_start;
  logic [255:0] lane1_data;
  logic         lane1_start;

  egress_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_valid         (lane_valid),
    .lane_sop           (lane_sop),
    .lane_data0         (lane_data0),
    .lane_data1         (lane_data1),
    .instance_id        (instance_id),
    .rx_filter          (rx_filter),
    .port_ready         (port_ready),
    .room               (room),
    .wreq_valid         (wreq_valid),
    .wreq_ctx           (wreq_ctx),
    .wreq_count         (wreq_count),
    .wreq_seq           (wreq_seq),
    .lane0_data         (lane0_data),
    .lane0_start        (lane0_start),
    .lane1_data         (lane1_data),
    .lane1_start        (lane1_start),
    .ev_header_err      (ev_header_err),
    .ev_filtered        (ev_filtered),
    .ev_congestion_drop (ev_congestion_drop),
    .ev_cells_rx        (ev_cells_rx)
  );

  // PER PORT WRITER AND BANKS
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [1:0]        push_valid;
    logic [1:0][7:0]   push_row;
    logic [1:0][255:0] push_data;
    logic [1:0]        push_first;
    logic [4:0]        push_offset;
    logic [1:0]        push_end;
    logic [1:0]        push_next;
    logic [1:0]        end_written;

    bank_writer #(
      .PORT (2'(p))
    ) u_writer (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_ready   (port_ready[p]),
      .lane0_data   (lane0_data),
      .lane0_start  (lane0_start),
      .lane1_data   (lane1_data),
      .lane1_start  (lane1_start),
      .wgnt_valid   (wgnt_valid[p]),
      .wgnt_accept  (wgnt_accept[p]),
      .wgnt_addr    (wgnt_addr[p]),
      .wgnt_offset  (wgnt_offset[p]),
      .wgnt_base    (wgnt_base[p]),
      .wgnt_last    (wgnt_last[p]),
      .push_valid   (push_valid),
      .push_row     (push_row),
      .push_data    (push_data),
      .push_first   (push_first),
      .push_offset  (push_offset),
      .push_end     (push_end),
      .push_next    (push_next),
      .end_written  (end_written),
      .wdone_valid  (wdone_valid[p]),
      .wdone_ctx    (wdone_ctx[p]),
      .wdone_count  (wdone_count[p])
    );
  end

  // Instance names of the pairs are fixed by the floorplan.
  bank_pair #(.QUEUE_DEPTH (QUEUE_DEPTH)) u_bank_pair0 (
    .clk          (clk),
    .gclk         (pair_gclk[0]),
    .rst_n        (rst_n),
    .rreq_valid   (rreq_valid[0]),
    .rreq_addr    (rreq_addr[0]),
    .rdata        (rdata[0]),
    .rdata_valid  (rdata_valid[0]),
    .push_valid   (g_port[0].push_valid),
    .push_row     (g_port[0].push_row),
    .push_data    (g_port[0].push_data),
    .push_first   (g_port[0].push_first),
    .push_offset  (g_port[0].push_offset),
    .push_end     (g_port[0].push_end),
    .push_next    (g_port[0].push_next),
    .clock_enable (pair_clk_en[0]),
    .room         (room[0]),
    .end_written  (g_port[0].end_written)
  );

  bank_pair #(.QUEUE_DEPTH (QUEUE_DEPTH)) u_bank_pair1 (
    .clk          (clk),
    .gclk         (pair_gclk[1]),
    .rst_n        (rst_n),
    .rreq_valid   (rreq_valid[1]),
    .rreq_addr    (rreq_addr[1]),
    .rdata        (rdata[1]),
    .rdata_valid  (rdata_valid[1]),
    .push_valid   (g_port[1].push_valid),
    .push_row     (g_port[1].push_row),
    .push_data    (g_port[1].push_data),
    .push_first   (g_port[1].push_first),
    .push_offset  (g_port[1].push_offset),
    .push_end     (g_port[1].push_end),
    .push_next    (g_port[1].push_next),
    .clock_enable (pair_clk_en[1]),
    .room         (room[1]),
    .end_written  (g_port[1].end_written)
  );

  bank_pair #(.QUEUE_DEPTH (QUEUE_DEPTH)) u_bank_pair2 (
    .clk          (clk),
    .gclk         (pair_gclk[2]),
    .rst_n        (rst_n),
    .rreq_valid   (rreq_valid[2]),
    .rreq_addr    (rreq_addr[2]),
    .rdata        (rdata[2]),
    .rdata_valid  (rdata_valid[2]),
    .push_valid   (g_port[2].push_valid),
    .push_row     (g_port[2].push_row),
    .push_data    (g_port[2].push_data),
    .push_first   (g_port[2].push_first),
    .push_offset  (g_port[2].push_offset),
    .push_end     (g_port[2].push_end),
    .push_next    (g_port[2].push_next),
    .clock_enable (pair_clk_en[2]),
    .room         (room[2]),
    .end_written  (g_port[2].end_written)
  );

  bank_pair #(.QUEUE_DEPTH (QUEUE_DEPTH)) u_bank_pair3 (
    .clk          (clk),
    .gclk         (pair_gclk[3]),
    .rst_n        (rst_n),
    .rreq_valid   (rreq_valid[3]),
    .rreq_addr    (rreq_addr[3]),
    .rdata        (rdata[3]),
    .rdata_valid  (rdata_valid[3]),
    .push_valid   (g_port[3].push_valid),
    .push_row     (g_port[3].push_row),
    .push_data    (g_port[3].push_data),
    .push_first   (g_port[3].push_first),
    .push_offset  (g_port[3].push_offset),
    .push_end     (g_port[3].push_end),
    .push_next    (g_port[3].push_next),
    .clock_enable (pair_clk_en[3]),
    .room         (room[3]),
    .end_written  (g_port[3].end_written)
  );

endmodule
