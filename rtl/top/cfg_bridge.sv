// Carries APB accesses from pclk to the partitions and fab_clk registers, reset as a unit.
module cfg_bridge (
  // PCLK SIDE
  input  logic             pclk,
  input  logic             p_rst_n,
  input  logic             request,
  input  logic [15:2]      request_addr,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             done,
  output logic [31:0]      done_rdata,
  output logic             done_error,
  output logic             down,
  output logic [3:0]       port_ready_pclk,

  // FAB SIDE
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic             fab_rst_pin_n,   // top reset pin, for the unit reset
  input  logic             test_mode,
  input  logic [3:0]       port_ready,
  output logic [3:0]       cfg_req,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  output logic [3:0]       status_word,
  input  logic [31:0]      status_data
);

  // pclk side
  logic        fab_reset_in_pclk_n;
  logic        pclk_side_rst_n;
  logic        pclk_unit_rst_n;
  logic        req_toggle;
  logic        ack_sync;
  logic        pending;
  logic [15:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // fab side
  logic        pclk_reset_in_fab_n;
  logic        req_sync;
  logic        req_seen;
  logic        ack_toggle;
  logic        start;
  logic        busy;
  logic [1:0]  port_index;
  logic [2:0]  window;
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // UNIT RESET
  // The pclk side stays in reset until the fab side is out of its own reset, and the
  // fab side stays in reset until the pclk side is out, so the toggles of both sides
  // leave reset equal and no stale request or answer survives a reset of one side.
  sar_reset_sync u_fab_reset_in_pclk (
    .clk       (pclk),
    .rst_in_n  (fab_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_in_pclk_n)
  );

  assign pclk_side_rst_n = p_rst_n & fab_reset_in_pclk_n;

  // The slave's state machine and the unit reset are not reset by the fab reset, so
  // they see it only through two pclk flops, never in the middle of a cycle.
  logic fab_up_pclk;

  sar_sync u_down_sync (
    .clk (pclk),
    .d   (fab_reset_in_pclk_n),
    .q   (fab_up_pclk)
  );

  assign down = ~fab_up_pclk;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      pclk_unit_rst_n <= 1'b0;
    end else begin
      pclk_unit_rst_n <= fab_up_pclk;
    end
  end

  // The toggles of both sides are cleared from pclk_unit_rst_n: the fab side's
  // through two fab_clk flops, and the request toggle one pclk cycle after it falls,
  // so the fab side has cleared its own before the cleared request toggle reaches
  // it. The partition access itself is reset by the fab reset alone.
  sar_sync u_pclk_reset_in_fab (
    .clk (fab_clk),
    .d   (pclk_unit_rst_n),
    .q   (pclk_reset_in_fab_n)
  );

  // PCLK REQUEST
  always_ff @(posedge pclk) begin
    if (request & ~pending) begin
      hold_addr  <= request_addr;
      hold_write <= request_write;
      hold_wdata <= request_wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_side_rst_n) begin
      pending <= 1'b0;
    end else if (request & ~pending) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_unit_rst_n) begin
      req_toggle <= 1'b0;
    end else if (request & ~pending) begin
      req_toggle <= ~req_toggle;
    end
  end

  sar_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The answer registers are held from the toggle of the acknowledge until the next request.
  assign done       = pending & (ack_sync == req_toggle);
  assign done_rdata = answer_rdata;
  assign done_error = answer_error;

  // READY IN PCLK
  for (genvar port = 0; port < 4; port++) begin : g_ready_sync
    sar_sync u_ready_sync (
      .clk (pclk),
      .d   (port_ready[port]),
      .q   (port_ready_pclk[port])
    );
  end

  // FAB REQUEST
  sar_sync u_req_sync (
    .clk (fab_clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign window      = hold_addr[14:12];
  assign start       = pclk_reset_in_fab_n & ~busy & (req_sync != req_seen);
  assign status_word = hold_addr[5:2];

  always_ff @(posedge fab_clk) begin
    if (!pclk_reset_in_fab_n) begin
      req_seen <= 1'b0;
    end else if (start) begin
      req_seen <= req_sync;
    end
  end

  // PARTITION ACCESS
  // A partition access that a pclk reset catches runs to its acknowledge, because
  // cfg_req must be held until then, and its answer is dropped.
  always_ff @(posedge fab_clk) begin
    if (start) begin
      cfg_write <= hold_write;
      cfg_addr  <= hold_addr[11:2];
      cfg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      busy       <= 1'b0;
      cfg_req    <= '0;
      port_index <= '0;
      answer     <= 1'b0;
    end else begin
      answer <= 1'b0;
      if (start) begin
        if ((hold_addr[15] == 1'b0) && (window >= 3'd1) && (window <= 3'd4)) begin
          port_index <= 2'(window - 3'd1);
          if (port_ready[2'(window - 3'd1)]) begin
            busy                       <= 1'b1;
            cfg_req[2'(window - 3'd1)] <= 1'b1;
          end else begin
            answer <= 1'b1;
          end
        end else begin
          answer <= 1'b1;
        end
      end else if (busy) begin
        if (cfg_ack[port_index] | ~port_ready[port_index]) begin
          busy    <= 1'b0;
          cfg_req <= '0;
          answer  <= 1'b1;
        end
      end
    end
  end

  // ANSWER
  always_ff @(posedge fab_clk) begin
    if (start) begin
      if ((hold_addr[15] == 1'b0) && (window >= 3'd1) && (window <= 3'd4)) begin
        answer_rdata <= '0;
        answer_error <= 1'b1;
      end else begin
        answer_rdata <= status_data;
        answer_error <= 1'b0;
      end
    end else if (busy) begin
      answer_rdata <= cfg_rdata[port_index];
      answer_error <= ~cfg_ack[port_index];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!pclk_reset_in_fab_n) begin
      ack_toggle <= 1'b0;
    end else if (answer) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // INTERFACE CHECKS
  one_partition_access : assert property (@(posedge fab_clk)
    (fab_rst_n !== 1'b1) || ($past(fab_rst_n, 4) !== 1'b1) || ((cfg_req & (cfg_req - 4'd1)) == 4'd0));

  request_falls_after_ack : assert property (@(posedge fab_clk)
    (fab_rst_n !== 1'b1) || ($past(fab_rst_n, 4) !== 1'b1) || (($past(cfg_req & cfg_ack) == 4'd0) || (cfg_req == 4'd0)));

endmodule
