// Event counters and alignment status of the top, read through the configuration bridge.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_marker_miss,
  input  logic        ev_align_loss,
  input  logic [1:0]  ev_header_err,
  input  logic [1:0]  ev_filtered,
  input  logic [1:0]  ev_congestion_drop,
  input  logic [1:0]  ev_cells_rx,
  input  logic [1:0]  ev_cells_tx,
  input  logic        locked,
  input  logic [7:0]  last_frame,
  input  logic [3:0]  read_word,     // word address within the top window
  output logic [31:0] read_data
);

  localparam int N_COUNTERS = 7;

  // Counter order follows the register map from MARKER_MISS (word 6) on.
  logic [N_COUNTERS-1:0][1:0]  event_count;
  logic [N_COUNTERS-1:0][31:0] counter;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count[0] <= {1'b0, ev_marker_miss};
      event_count[1] <= {1'b0, ev_align_loss};
      event_count[2] <= ev_header_err;
      event_count[3] <= ev_filtered;
      event_count[4] <= ev_congestion_drop;
      event_count[5] <= ev_cells_rx;
      event_count[6] <= ev_cells_tx;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < N_COUNTERS; index++) begin
        counter[index] <= counter[index] + {30'd0, event_count[index]};
      end
    end
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    if (read_word == 4'd5) begin
      read_data = {16'd0, last_frame, 7'd0, locked};
    end else if (read_word >= 4'd6 && read_word <= 4'd12) begin
      read_data = counter[read_word - 4'd6];
    end
  end

endmodule
