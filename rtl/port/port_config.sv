// Partition configuration slave: table bus to the units and the event counters.
module port_config
  import sar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_done,

  // CONFIGURATION PINS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // TABLE BUS
  output logic        tbl_write,
  output logic        tbl_read,
  output logic [9:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata_ingress,
  input  logic [31:0] tbl_rdata_admit,
  input  logic [31:0] tbl_rdata_calendar,
  input  logic [31:0] tbl_rdata_pacer,

  // INGRESS EVENTS
  input  logic [1:0]  ev_in_words,
  input  logic        ev_in_drop_unprov,
  input  logic        ev_in_drop_ring,
  input  logic        ev_in_discard_wait,
  input  logic        ev_in_underrun,
  input  logic        ev_cell_sent,
  input  logic [15:0] rx_drop_gray,

  // EGRESS EVENTS
  input  logic        ev_eg_accept,
  input  logic        ev_eg_drop_space,
  input  logic        ev_eg_drop_disabled,
  input  logic        ev_eg_seq_gap,
  input  logic [1:0]  ev_eg_words,
  input  logic        ev_eg_underrun
);

  localparam logic [9:0] COUNTER_FIRST = 10'h060;
  localparam logic [9:0] DROP_RX_ADDR  = 10'h062;
  localparam int         COUNTERS      = 12;   // 0x060 to 0x06C without IN_DROP_RX

  // PIN REGISTERS
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_done) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // ACCESS SEQUENCE
  // One pulse on the table bus, the answer three cycles later, then the request must
  // fall before the next access starts.
  logic       busy;
  logic [2:0] answer_line;
  logic       start;

  assign start = request && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      answer_line <= '0;
      tbl_read    <= 1'b0;
      tbl_write   <= 1'b0;
      cfg_ack     <= 1'b0;
    end else begin
      tbl_read    <= start && !request_write;
      tbl_write   <= start && request_write;
      answer_line <= {answer_line[1:0], start};
      cfg_ack     <= answer_line[2];
      // From a start until the request has fallen after the answer
      busy        <= start || (busy && (request || (answer_line != '0) || cfg_ack));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tbl_addr  <= request_addr;
      tbl_wdata <= request_wdata;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0]  increment;

  assign increment[0]  = ev_in_words;
  assign increment[1]  = {1'b0, ev_in_drop_unprov};
  assign increment[2]  = {1'b0, ev_in_drop_ring};
  assign increment[3]  = {1'b0, ev_in_discard_wait};
  assign increment[4]  = {1'b0, ev_in_underrun};
  assign increment[5]  = {1'b0, ev_cell_sent};
  assign increment[6]  = {1'b0, ev_eg_accept};
  assign increment[7]  = {1'b0, ev_eg_drop_space};
  assign increment[8]  = {1'b0, ev_eg_drop_disabled};
  assign increment[9]  = {1'b0, ev_eg_seq_gap};
  assign increment[10] = ev_eg_words;
  assign increment[11] = {1'b0, ev_eg_underrun};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] + 32'(increment[c]);
      end
    end
  end

  // RX DROP COUNT
  logic [15:0] drop_rx;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      drop_rx[b] = ^(rx_drop_gray >> b);
    end
  end

  // OWN READ DATA
  // The address is held until the answer, so the second cycle selects the counter. The
  // select covers every index, and those past the counters read 0.
  logic                 read_delayed;
  logic [31:0]          own_rdata;
  logic [9:0]           offset;
  logic [3:0]           index;
  logic [15:0][31:0]    counter_view;

  assign offset       = tbl_addr - COUNTER_FIRST;
  assign index        = (tbl_addr > DROP_RX_ADDR) ? offset[3:0] - 1'b1 : offset[3:0];
  assign counter_view = {{(16 - COUNTERS){32'd0}}, counter};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      own_rdata    <= '0;
    end else begin
      read_delayed <= tbl_read;
      own_rdata    <= '0;
      if (read_delayed && tbl_addr == DROP_RX_ADDR) begin
        own_rdata <= {16'b0, drop_rx};
      end else if (read_delayed && tbl_addr >= COUNTER_FIRST && offset <= 10'(COUNTERS)) begin
        own_rdata <= counter_view[index];
      end
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (answer_line[2]) begin
      cfg_rdata <= tbl_rdata_ingress | tbl_rdata_admit | tbl_rdata_calendar |
                   tbl_rdata_pacer | own_rdata;
    end
  end

  // CHECKS
  answer_in_time: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (cfg_ack == $past(start, 4)));

endmodule
