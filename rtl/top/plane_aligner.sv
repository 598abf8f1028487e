// Deskews the two receive planes on their marker cells and releases the cells in pairs.
module plane_aligner
  import sar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0][255:0] rx_data,
  input  logic [1:0]        rx_sop,
  input  logic [1:0]        rx_mark,
  input  logic [1:0]        rx_valid,
  output logic [1:0]        lane_valid,
  output logic [1:0]        lane_sop,
  output logic [255:0]      lane_data0,
  output logic [255:0]      lane_data1,
  output logic              locked,
  output logic [7:0]        last_frame,
  output logic              lock_release,
  output logic              ev_marker_miss,
  output logic              ev_align_loss
);

  localparam int FIFO_DEPTH      = 16;
  localparam int CELLS_PER_ROUND = 2 * ROUND_SLOTS;   // cells per plane between markers
  localparam int CELL_INDEX_W    = $clog2(CELLS_PER_ROUND);

  logic [1:0][255:0] in_data;
  logic [1:0]        in_sop;
  logic [1:0]        in_mark;
  logic [1:0]        in_valid;

  logic [1:0][257:0] head;
  logic [1:0]        head_valid;
  logic [1:0]        full;
  logic [1:0]        push;
  logic [1:0]        pop;
  logic [1:0]        flush;

  logic [1:0]        head_sop;
  logic [1:0]        head_mark;
  logic [1:0][7:0]   head_frame;
  logic [1:0]        head_data_cell;
  logic [1:0]        marker_head;
  logic              frames_equal;

  logic              pop_pair;
  logic              step;
  logic              at_marker;      // word 0 of the marker position
  logic [1:0]        strip;
  logic              first_word;
  logic [1:0]        word_index;
  logic [CELL_INDEX_W-1:0] cell_index;
  logic [7:0]        expected_frame;
  logic [1:0]        miss_run;
  logic              marker_due;
  logic              marker_good;
  logic              marker_one;
  logic              marker_none;
  logic              miss;
  logic              loss;
  logic              overflow;
  logic              hunting;
  logic              hunt_lock;
  logic              hunt_mismatch;
  logic [1:0]        pass_now;
  logic [1:0]        pass;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_sop   <= '0;
      in_mark  <= '0;
    end else begin
      in_valid <= rx_valid;
      in_sop   <= rx_sop;
      in_mark  <= rx_mark;
    end
  end

  // DESKEW FIFOS
  deskew_fifo #(
    .WIDTH (258),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush[0]),
    .push       (push[0]),
    .push_data  ({in_mark[0], in_sop[0], in_data[0]}),
    .pop        (pop[0]),
    .head       (head[0]),
    .head_valid (head_valid[0]),
    .full       (full[0])
  );

  deskew_fifo #(
    .WIDTH (258),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush[1]),
    .push       (push[1]),
    .push_data  ({in_mark[1], in_sop[1], in_data[1]}),
    .pop        (pop[1]),
    .head       (head[1]),
    .head_valid (head_valid[1]),
    .full       (full[1])
  );

  // HEAD DECODE
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      head_mark[plane]      = head[plane][257];
      head_sop[plane]       = head[plane][256];
      head_frame[plane]     = head[plane][199:192];
      head_data_cell[plane] = head[plane][255:254] != TYPE_IDLE;
      marker_head[plane]    = head_valid[plane] & head_sop[plane] & head_mark[plane];
    end
  end

  assign frames_equal = head_frame[0] == head_frame[1];

  // HUNTING
  // While unlocked, a FIFO takes words only from a marker cell's first word on, so its
  // head is always a waiting marker. Two markers with one frame number lock the aligner
  // and are taken at once. Two markers that differ, or a marker that waits until its
  // FIFO is full, are flushed.
  assign hunting       = ~locked & (flush == 2'b00);
  assign hunt_lock     = hunting & marker_head[0] & marker_head[1] & frames_equal;
  assign hunt_mismatch = hunting & marker_head[0] & marker_head[1] & ~frames_equal;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      push[plane] = in_valid[plane] & (locked | head_valid[plane] | (in_sop[plane] & in_mark[plane]));
    end
  end

  // POP CONTROL
  // A marker facing a cell at the marker position is removed alone, word by word, while
  // the other plane waits (strip). Where neither head is a marker nothing is removed and
  // the heads count as the next position, so the planes stay paired by position.
  assign pop_pair = head_valid[0] & head_valid[1];
  assign step     = locked & (flush == 2'b00) & ((strip == 2'b00) ? pop_pair : |(strip & head_valid));

  // The pops are written flat rather than from step, to keep the FIFO pointer paths short.
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      pop[plane] = hunt_lock | (locked & (flush == 2'b00) & ((strip[plane] & head_valid[plane]) |
                   ((strip == 2'b00) & pop_pair & (~at_marker | marker_head[plane]))));
    end
  end

  // MARKER CHECK
  assign first_word  = step & (word_index == 2'd0);
  assign marker_due  = step & at_marker;
  assign marker_good = marker_head[0] & marker_head[1] & frames_equal & (head_frame[0] == expected_frame);
  assign marker_one  = marker_due & (marker_head[0] ^ marker_head[1]);
  assign marker_none = marker_due & (marker_head == 2'b00);
  assign miss        = marker_due & ~marker_good;
  assign overflow    = locked & (flush == 2'b00) & (|(push & full & ~pop));
  assign loss        = (miss & (miss_run == 2'd2)) | overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked         <= 1'b0;
      flush          <= '0;
      word_index     <= '0;
      cell_index     <= '0;
      strip          <= '0;
      at_marker      <= 1'b0;
      expected_frame <= '0;
      last_frame     <= '0;
      miss_run       <= '0;
      lock_release   <= 1'b0;
      ev_marker_miss <= 1'b0;
      ev_align_loss  <= 1'b0;
    end else begin
      flush[0]       <= loss | hunt_mismatch | (hunting & full[0] & ~hunt_lock);
      flush[1]       <= loss | hunt_mismatch | (hunting & full[1] & ~hunt_lock);
      lock_release   <= hunt_lock;
      ev_marker_miss <= miss;
      ev_align_loss  <= loss;

      if (hunt_lock) begin
        locked         <= 1'b1;
        word_index     <= 2'd1;
        cell_index     <= CELL_INDEX_W'(1);
        strip          <= '0;
        at_marker      <= 1'b0;
        expected_frame <= head_frame[0] + 8'd1;
        last_frame     <= head_frame[0];
        miss_run       <= '0;
      end else if (loss) begin
        locked   <= 1'b0;
        strip    <= '0;
        miss_run <= '0;
      end else if (step) begin
        if (!marker_none) begin
          word_index <= word_index + 2'd1;
        end
        at_marker <= (word_index == 2'd3) & (cell_index == '0);
        if (marker_one) begin
          strip <= marker_head;
        end else if (word_index == 2'd3) begin
          strip <= '0;
        end
        if (word_index == 2'd0) begin
          if (cell_index == CELL_INDEX_W'(CELLS_PER_ROUND - 1)) begin
            cell_index <= '0;
          end else begin
            cell_index <= cell_index + CELL_INDEX_W'(1);
          end
        end
        if (marker_due) begin
          expected_frame <= expected_frame + 8'd1;
          if (marker_good) begin
            last_frame <= head_frame[0];
            miss_run   <= '0;
          end else begin
            miss_run <= miss_run + 2'd1;
          end
        end
      end
    end
  end

  // LANE OUTPUTS
  // Idle and marker cells stop here, and so does every head at the marker position. The
  // header check is left to the egress path.
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      pass_now[plane] = head_sop[plane] & ~head_mark[plane] & head_data_cell[plane] & ~loss & ~marker_due;
    end
  end

  always_ff @(posedge clk) begin
    lane_data0 <= head[0][255:0];
    lane_data1 <= head[1][255:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass       <= '0;
      lane_valid <= '0;
      lane_sop   <= '0;
    end else begin
      if (hunt_lock) begin
        pass       <= '0;
        lane_valid <= '0;
        lane_sop   <= '0;
      end else if (first_word) begin
        pass       <= pass_now;
        lane_valid <= pass_now;
        lane_sop   <= pass_now;
      end else if (step) begin
        lane_valid <= pass;
        lane_sop   <= '0;
      end else begin
        lane_valid <= '0;
        lane_sop   <= '0;
      end
    end
  end

  // INTERFACE CHECKS
  lanes_in_step : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((lane_valid != 2'b11) || (lane_sop[0] == lane_sop[1])));

  sop_with_valid : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((lane_sop & ~lane_valid) == 2'b00));

  pop_with_head : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((pop & ~head_valid) == 2'b00));

  marker_position : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || !locked || (at_marker == ((word_index == 2'd0) & (cell_index == '0))));

  strip_one_plane : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (strip != 2'b11));

  cell_where_expected : assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || !(first_word & (cell_index != '0) & (marker_head != 2'b00)));

endmodule
