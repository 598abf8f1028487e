// Packs the ports' cell beats into plane words and sprays them over the two planes.
module cell_sprayer
  import sar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           port_ready,
  input  logic [3:0][127:0]    cell_data,
  input  logic [3:0]           cell_first,
  input  logic [3:0]           cell_valid,
  output logic [3:0]           slot_sync,
  output logic [3:0]           slot_end,       // last cycle of the port's slot period
  output logic [1:0][255:0]    plane_data,
  output logic [1:0]           plane_sop,
  output logic [1:0]           plane_mark,
  output logic [1:0]           plane_valid,
  output logic [1:0]           ev_cells_tx
);

  logic [2:0]            phase;          // cycle within the slot period
  logic [SLOT_W-1:0]     period;         // slot period within the round
  logic [7:0]            frame;
  logic [3:0][3:0][127:0] beat;          // beat b of a cell is held in entry b mod 4
  logic [3:0]            taken;
  logic [3:0]            taken_next;
  logic [1:0]            word_index;
  logic                  pair_high;      // ports 0 and 1 load the planes
  logic                  marker_now;
  logic                  even_plane;
  logic [3:0][255:0]     port_word;
  logic [255:0]          even_word;
  logic [255:0]          odd_word;
  logic [255:0]          marker_word;

  // ROUND TIMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase  <= '0;
      period <= '0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        if (period == SLOT_W'(ROUND_SLOTS - 1)) begin
          period <= '0;
        end else begin
          period <= period + SLOT_W'(1);
        end
      end
    end
  end

  // SLOT SYNC
  // Ports 0 and 1 start their round at round cycle 0, ports 2 and 3 four cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_sync <= '0;
    end else begin
      slot_sync[0] <= (period == SLOT_W'(ROUND_SLOTS - 1)) & (phase == 3'd7);
      slot_sync[1] <= (period == SLOT_W'(ROUND_SLOTS - 1)) & (phase == 3'd7);
      slot_sync[2] <= (period == '0) & (phase == 3'd3);
      slot_sync[3] <= (period == '0) & (phase == 3'd3);
    end
  end

  // SLOT END
  // A port is disabled only at the end of its slot period, so a cell is taken or masked
  // as a whole by its first beat.
  assign slot_end[0] = phase == 3'd7;
  assign slot_end[1] = phase == 3'd7;
  assign slot_end[2] = phase == 3'd3;
  assign slot_end[3] = phase == 3'd3;

  // BEAT CAPTURE
  // A port's beat b arrives in phase b (ports 0 and 1) or b + 4 (ports 2 and 3),
  // so the low two bits of the phase name the entry in both cases.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      beat[port][phase[1:0]] <= cell_data[port];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      taken_next[port] = cell_valid[port] & cell_first[port] & port_ready[port] & (period != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken       <= '0;
      ev_cells_tx <= '0;
    end else begin
      if (phase == 3'd0) begin
        taken[0] <= taken_next[0];
        taken[1] <= taken_next[1];
      end
      if (phase == 3'd4) begin
        taken[2] <= taken_next[2];
        taken[3] <= taken_next[3];
      end
      if (phase == 3'd0) begin
        ev_cells_tx <= {1'b0, taken_next[0]} + {1'b0, taken_next[1]};
      end else if (phase == 3'd4) begin
        ev_cells_tx <= {1'b0, taken_next[2]} + {1'b0, taken_next[3]};
      end else begin
        ev_cells_tx <= '0;
      end
    end
  end

  // WORD ASSEMBLY
  // Word k of a cell is loaded one cycle before it leaves. The last beat of the cell
  // comes straight from the partition pin, because the plane timing leaves no cycle for it.
  assign word_index = phase[1:0];
  assign pair_high  = phase[2];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [127:0] high_half;
      logic [127:0] low_half;
      high_half = beat[port][{word_index[0], 1'b0}];
      if (word_index == 2'd3) begin
        low_half = cell_data[port];
      end else begin
        low_half = beat[port][{word_index[0], 1'b1}];
      end
      port_word[port] = {high_half, low_half} & {256{taken[port]}};
    end
  end

  // PLANE SELECTION
  // Calendar slot s puts ports 0 and 2 on plane s mod 2. Ports 0 and 1 load the
  // planes for slot period - 1, ports 2 and 3 for slot period - 2.
  assign even_plane = pair_high ? ~period[0] : period[0];
  assign even_word  = pair_high ? port_word[0] : port_word[2];
  assign odd_word   = pair_high ? port_word[1] : port_word[3];
  assign marker_now = pair_high & (period == '0);

  // MARKER CELL
  always_comb begin
    marker_word = '0;
    if (word_index == 2'd0) begin
      marker_word[255:248] = {TYPE_MARKER, 6'd0};
      marker_word[199:192] = frame;
      marker_word[135:128] = {TYPE_MARKER, 6'd0} ^ frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (marker_now & (word_index == 2'd3)) begin
      frame <= frame + 8'd1;
    end
  end

  // PLANE REGISTERS
  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 2; plane++) begin
      if (marker_now) begin
        plane_data[plane] <= marker_word;
      end else if (even_plane == plane[0]) begin
        plane_data[plane] <= even_word;
      end else begin
        plane_data[plane] <= odd_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= '0;
      plane_sop   <= '0;
      plane_mark  <= '0;
    end else begin
      plane_valid <= 2'b11;
      plane_sop   <= {2{word_index == 2'd0}};
      plane_mark  <= {2{marker_now}};
    end
  end

  // INTERFACE CHECKS
  first_beat_low_ports : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((cell_first[1:0] & cell_valid[1:0] & port_ready[1:0]) == 2'b00) || (phase == 3'd0));

  first_beat_high_ports : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((cell_first[3:2] & cell_valid[3:2] & port_ready[3:2]) == 2'b00) || (phase == 3'd4));

  whole_cells_low_ports : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (phase == 3'd0) || ((taken[1:0] & ~(cell_valid[1:0] & port_ready[1:0])) == 2'b00));

  whole_cells_high_ports : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (phase == 3'd4) || ((taken[3:2] & ~(cell_valid[3:2] & port_ready[3:2])) == 2'b00));

endmodule
