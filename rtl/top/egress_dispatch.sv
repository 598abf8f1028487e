// Header check and write requests for aligned cells, with the delay line that waits for the grants.
module egress_dispatch
  import sar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // aligned cells
  input  logic [1:0]                lane_valid,
  input  logic [1:0]                lane_sop,
  input  logic [255:0]              lane_data0,
  input  logic [255:0]              lane_data1,

  // configuration and state
  input  logic [1:0]                instance_id,
  input  logic [3:0]                rx_filter,
  input  logic [3:0]                port_ready,
  input  logic [3:0]                room,          // neither write queue of the port is full

  // write requests
  output logic [3:0]                wreq_valid,
  output logic [3:0][CTX_W-1:0]     wreq_ctx,
  output logic [3:0][COUNT_W-1:0]   wreq_count,
  output logic [3:0][SEQ_W-1:0]     wreq_seq,

  // delay-line outputs, word 0 of a cell in the cycle its grant is registered
  output logic [255:0]              lane0_data,
  output logic                      lane0_start,
  output logic [255:0]              lane1_data,
  output logic                      lane1_start,

  output logic [1:0]                ev_header_err,
  output logic [1:0]                ev_filtered,
  output logic [1:0]                ev_congestion_drop,
  output logic [1:0]                ev_cells_rx
);

  localparam int DELAY     = 6;   // input to grant register
  localparam int IN_FLIGHT = 10;  // request to the last push of its cell

  logic [1:0][255:0] lane_data;

  assign lane_data[0] = lane_data0;
  assign lane_data[1] = lane_data1;

  // HEADER CHECK
  logic [1:0]      header_ok;
  logic [1:0]      is_data;
  logic [1:0]      bad_header;
  logic [1:0]      eligible;
  logic [1:0][1:0] lane_port;

  for (genvar l = 0; l < 2; l++) begin : g_check
    logic [7:0] parity;
    logic [1:0] cell_type;
    logic [7:0] count;
    logic [3:0] dest;

    always_comb begin
      parity = '0;
      for (int i = 0; i < 15; i++) begin
        parity = parity ^ lane_data[l][255-8*i -: 8];
      end
    end

    assign cell_type     = lane_data[l][255:254];
    assign dest          = lane_data[l][251:248];
    assign count         = lane_data[l][223:216];
    assign header_ok[l]  = (parity == lane_data[l][135:128]) && (cell_type != 2'd3)
                           && ((cell_type != TYPE_DATA)
                               || ((count >= 8'(MIN_COUNT)) && (count <= 8'(MAX_COUNT))));
    assign bad_header[l] = lane_valid[l] && lane_sop[l] && !header_ok[l];
    assign is_data[l]    = lane_valid[l] && lane_sop[l] && header_ok[l] && (cell_type == TYPE_DATA);
    assign lane_port[l]  = dest[1:0];
    assign eligible[l]   = is_data[l] && (dest[3:2] == instance_id)
                           && port_ready[dest[1:0]] && rx_filter[dest[1:0]];
  end

  // DELAY LINE TAGS
  // req marks word 0 of a requested cell.
  logic [DELAY:1]        lane0_req;
  logic [DELAY:1]        lane1_req;
  logic [DELAY:1][255:0] lane0_stage;
  logic [DELAY:1][255:0] lane1_stage;

  // ADMISSION
  // A cell is requested only while neither write queue of its port is full and at most one
  // earlier cell of the port is still on its way to the queues. The reads of one context
  // alternate between the banks, which leaves each bank free often enough to drain both.
  logic [3:0][IN_FLIGHT-1:0] history;
  logic [3:0]                admit;

  for (genvar p = 0; p < 4; p++) begin : g_admit
    logic [IN_FLIGHT-1:0] recent;
    logic                 two_in_flight;

    assign recent        = history[p];
    assign two_in_flight = (recent & (recent - 1'b1)) != '0;
    assign admit[p]      = room[p] && !two_in_flight;
  end

  // PORT ARBITRATION
  // Lane 0 first. A lane 1 cell for the port that lane 0 carries in the same cell slot
  // is dropped as congestion.
  logic [3:0] take_lane0;
  logic [3:0] take_lane1;
  logic [3:0] drop_lane0;
  logic [3:0] drop_lane1;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic lane0_here;
    logic lane1_here;

    assign lane0_here = eligible[0] && (lane_port[0] == 2'(p));
    assign lane1_here = eligible[1] && (lane_port[1] == 2'(p));

    assign take_lane0[p] = lane0_here && admit[p];
    assign take_lane1[p] = !lane0_here && lane1_here && admit[p];

    assign drop_lane0[p] = lane0_here && !take_lane0[p];
    assign drop_lane1[p] = lane1_here && !take_lane1[p];
  end

  // REQUESTS
  logic [3:0] take;

  assign take = take_lane0 | take_lane1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wreq_valid <= '0;
      history    <= '0;
    end else begin
      wreq_valid <= take;
      for (int p = 0; p < 4; p++) begin
        history[p] <= {history[p][IN_FLIGHT-2:0], take[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (take[p]) begin
        if (take_lane0[p]) begin
          wreq_ctx[p]   <= lane_data0[246:240];
          wreq_seq[p]   <= lane_data0[239:224];
          wreq_count[p] <= lane_data0[222:216];
        end else begin
          wreq_ctx[p]   <= lane_data1[246:240];
          wreq_seq[p]   <= lane_data1[239:224];
          wreq_count[p] <= lane_data1[222:216];
        end
      end
    end
  end

  // EVENTS
  function automatic logic [1:0] ones(input logic [3:0] bits);
    logic [2:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++) begin
      sum = sum + 3'(bits[i]);
    end
    return sum[1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_header_err      <= '0;
      ev_filtered        <= '0;
      ev_congestion_drop <= '0;
      ev_cells_rx        <= '0;
    end else begin
      ev_header_err      <= ones({2'b00, bad_header});
      ev_cells_rx        <= ones({2'b00, is_data});
      ev_filtered        <= ones({2'b00, is_data & ~eligible});
      ev_congestion_drop <= ones({2'b00, drop_lane0 != '0, drop_lane1 != '0});
    end
  end

  // DELAY LINE
  always_ff @(posedge clk) begin
    lane0_stage[1] <= lane_data0;
    lane1_stage[1] <= lane_data1;
    for (int s = 2; s <= DELAY; s++) begin
      lane0_stage[s] <= lane0_stage[s-1];
      lane1_stage[s] <= lane1_stage[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_req <= '0;
      lane1_req <= '0;
    end else begin
      lane0_req <= {lane0_req[DELAY-1:1], take_lane0 != '0};
      lane1_req <= {lane1_req[DELAY-1:1], take_lane1 != '0};
    end
  end

  assign lane0_data  = lane0_stage[DELAY];
  assign lane0_start = lane0_req[DELAY];
  assign lane1_data  = lane1_stage[DELAY];
  assign lane1_start = lane1_req[DELAY];

  // CHECKS
  logic [1:0] sop_seen;

  assign sop_seen = lane_valid & lane_sop;

  whole_cells: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((($past(sop_seen, 1) | $past(sop_seen, 2) | $past(sop_seen, 3)) & ~(lane_valid & ~lane_sop)) == '0));

endmodule
