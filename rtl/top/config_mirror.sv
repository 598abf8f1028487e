// Keeps fab_clk copies of the static pclk registers, refreshed by a toggle handshake.
module config_mirror (
  input  logic       pclk,
  input  logic       p_rst_n,
  input  logic [1:0] instance_id,
  input  logic [9:0] egress_offset,
  input  logic [3:0] rx_filter,
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  output logic [1:0] fab_instance_id,
  output logic [9:0] fab_egress_offset,
  output logic [3:0] fab_rx_filter
);

  localparam int WIDTH = 16;

  logic [WIDTH-1:0] snapshot;
  logic             request;
  logic             request_sync;
  logic             answer;
  logic             answer_sync;

  // PCLK SIDE
  // A new snapshot is taken only when the fab side has answered the last one, so the
  // snapshot is stable whenever the fab side samples it. Either side's reset alone
  // leaves the toggles unequal or equal, and the loop resumes in both cases.
  sar_sync u_answer_sync (
    .clk (pclk),
    .d   (answer),
    .q   (answer_sync)
  );

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      request <= 1'b0;
    end else if (answer_sync == request) begin
      request <= ~request;
    end
  end

  // The snapshot is not reset, so its enable holds no reset, which could fall in the
  // middle of a cycle and leave some bits old and some new.
  always_ff @(posedge pclk) begin
    if (answer_sync == request) begin
      snapshot <= {instance_id, egress_offset, rx_filter};
    end
  end

  // FAB SIDE
  sar_sync u_request_sync (
    .clk (fab_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      answer            <= 1'b0;
      fab_instance_id   <= 2'd0;
      fab_egress_offset <= 10'd32;
      fab_rx_filter     <= 4'hF;
    end else if (request_sync != answer) begin
      answer            <= request_sync;
      fab_instance_id   <= snapshot[15:14];
      fab_egress_offset <= snapshot[13:4];
      fab_rx_filter     <= snapshot[3:0];
    end
  end

endmodule
