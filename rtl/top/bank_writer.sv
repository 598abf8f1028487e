// Write crossbar of one port: aligns granted cells to their ring bytes and reports them written.
module bank_writer
  import sar_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_ready,

  // cells at the delay-line outputs
  input  logic [255:0]          lane0_data,
  input  logic                  lane0_start,
  input  logic [255:0]          lane1_data,
  input  logic                  lane1_start,

  // grant from the partition
  input  logic                  wgnt_valid,
  input  logic                  wgnt_accept,
  input  logic [EG_ADDR_W-1:0]  wgnt_addr,
  input  logic [4:0]            wgnt_offset,
  input  logic [EG_ADDR_W-1:0]  wgnt_base,
  input  logic [EG_ADDR_W-1:0]  wgnt_last,

  // bank pair
  output logic [1:0]            push_valid,
  output logic [1:0][7:0]       push_row,
  output logic [1:0][255:0]     push_data,
  output logic [1:0]            push_first,
  output logic [4:0]            push_offset,
  output logic [1:0]            push_end,
  output logic [1:0]            push_next,    // banks that get a push in the next cycle
  input  logic [1:0]            end_written,

  // write done to the partition
  output logic                  wdone_valid,
  output logic [CTX_W-1:0]      wdone_ctx,
  output logic [COUNT_W-1:0]    wdone_count
);

  // GRANT REGISTER
  logic                 grant_valid;
  logic                 grant_accept;
  logic [EG_ADDR_W-1:0] grant_addr;
  logic [4:0]           grant_offset;
  logic [EG_ADDR_W-1:0] grant_base;
  logic [EG_ADDR_W-1:0] grant_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= wgnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wgnt_valid) begin
      grant_accept <= wgnt_accept;
      grant_addr   <= wgnt_addr;
      grant_offset <= wgnt_offset;
      grant_base   <= wgnt_base;
      grant_last   <= wgnt_last;
    end
  end

  // SOURCE SELECT
  // Word 0 of a cell for this port is at a delay-line output when its grant is in the
  // grant register. The destination is decoded again from the header. The lane of the
  // following words comes from a register, so only the start decode is ahead of the rotator.
  logic [1:0]   start_source;
  logic         start;
  logic [1:0]   follow_q;         // lane of the next word of a running cell
  logic [1:0]   select;
  logic [255:0] word;
  logic         busy;
  logic [2:0]   arrival;

  assign start_source[0] = lane0_start && (lane0_data[249:248] == PORT);
  assign start_source[1] = lane1_start && (lane1_data[249:248] == PORT);
  assign start           = start_source != '0;

  assign select = start_source | follow_q;
  assign word   = ({256{select[0]}} & lane0_data)
                | ({256{select[1]}} & lane1_data);

  // ROTATOR
  // Byte b of the bank word gets cell byte b + 16 - offset: rotate each word right by
  // offset ^ 16 bytes, and splice consecutive words at that byte.
  logic [4:0]   shift;
  logic [255:0] rotated;
  logic [255:0] current;          // rotated word of the previous cycle
  logic [255:0] previous;

  assign shift = grant_offset ^ 5'd16;

  always_comb begin
    rotated = word;
    for (int k = 0; k < 5; k++) begin
      if (shift[k]) begin
        rotated = (rotated >> (8 << k)) | (rotated << (256 - (8 << k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    current  <= rotated;
    previous <= current;
  end

  // CELL STATE
  logic                 accept;
  logic [COUNT_W-1:0]   header_count;
  logic [CTX_W-1:0]     header_ctx;
  logic                 high;             // offset above 16: five words or word 0 alone
  logic                 five;
  logic [4:0]           splice_q;
  logic [4:0]           offset_q;
  logic                 high_q;
  logic                 five_q;
  logic [EG_ADDR_W-1:0] addr_q;
  logic [EG_ADDR_W-1:0] first_addr_q;
  logic [EG_ADDR_W-1:0] addr_next;
  logic [EG_ADDR_W-1:0] start_next;
  logic [7:0]           cell_end;

  assign accept       = grant_valid && grant_accept;
  assign header_ctx   = word[246:240];
  assign header_count = word[222:216];
  assign high         = grant_offset > 5'd16;
  assign cell_end     = {3'b000, grant_offset} + {1'b0, header_count};
  assign five         = cell_end > 8'd128;

  assign addr_next  = (addr_q == grant_last) ? grant_base : addr_q + 1'b1;
  assign start_next = (grant_addr == grant_last) ? grant_base : grant_addr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      arrival  <= 3'd0;
      follow_q <= 2'b00;
    end else begin
      if (start && accept) begin
        busy     <= 1'b1;
        arrival  <= 3'd1;
        follow_q <= start_source;
      end else if (busy && (arrival == 3'd4)) begin
        busy     <= 1'b0;
      end else if (busy) begin
        arrival  <= arrival + 1'b1;
        if (arrival == 3'd3) begin
          follow_q <= 2'b00;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      splice_q     <= shift;
      offset_q     <= grant_offset;
      high_q       <= high;
      five_q       <= five;
      first_addr_q <= grant_addr;
      addr_q       <= high ? start_next : grant_addr;
    end else if (busy) begin
      addr_q       <= addr_next;
    end
  end

  // EMIT
  // In each of arrivals 1 to 4 one spliced word is emitted; a cell with an offset above 16
  // also emits word 0 alone in arrival 1, to the other bank.
  logic [2:0]       main_index;
  logic             main_valid;
  logic             main_bank;
  logic             main_first;
  logic             main_end;
  logic             lone_valid;
  logic             lone_bank;
  logic [31:0]      newer;          // bytes of a spliced word taken from the newer word
  logic [1:0]       emit_valid;
  logic [1:0][7:0]  emit_row;
  logic [1:0]       emit_first;
  logic [1:0]       emit_end;
  logic [1:0][31:0] emit_newer;

  assign main_index = high_q ? arrival : arrival - 1'b1;
  assign main_valid = busy && (five_q || (main_index != 3'd4));
  assign main_bank  = addr_q[0];
  assign main_first = (main_index == 3'd0) && (offset_q != 5'd0);
  assign main_end   = main_index >= (five_q ? 3'd3 : 3'd2);
  assign lone_valid = busy && high_q && (arrival == 3'd1);
  assign lone_bank  = first_addr_q[0];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      newer[b] = (splice_q != 5'd0) && (b >= splice_q);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_emit
    logic main_here;
    logic lone_here;

    assign main_here     = main_valid && (main_bank == 1'(b));
    assign lone_here     = lone_valid && (lone_bank == 1'(b));
    assign emit_valid[b] = main_here || lone_here;
    assign emit_row[b]   = main_here ? addr_q[8:1] : first_addr_q[8:1];
    assign emit_first[b] = main_here ? main_first : 1'b1;
    assign emit_end[b]   = main_here && main_end;
    assign emit_newer[b] = main_here ? newer : '0;
  end

  assign push_next = emit_valid;

  // PUSH STAGE
  // Emitted words are registered before the bank queues, so the rotator and the queues'
  // merge fall in separate cycles. The splice mux sits after the register.
  logic [1:0][31:0] push_newer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 2'b00;
    end else begin
      push_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_row    <= emit_row;
    push_first  <= emit_first;
    push_end    <= emit_end;
    push_newer  <= emit_newer;
    push_offset <= offset_q;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 32; b++) begin
        push_data[k][255-8*b -: 8] = push_newer[k][b] ? current[255-8*b -: 8] : previous[255-8*b -: 8];
      end
    end
  end

  // WRITE DONE
  // A cell is written when the last of its words has left both bank queues; queues are
  // in push order, so cells complete in grant order.
  localparam int DONE_DEPTH = 4;

  logic [CTX_W-1:0]   done_ctx   [DONE_DEPTH];
  logic [COUNT_W-1:0] done_count [DONE_DEPTH];
  logic [1:0]         done_head;
  logic [1:0]         done_tail;
  logic [2:0]         done_used;
  logic [1:0][2:0]    banks_done;
  logic               done_fire;

  assign done_fire = (banks_done[0] != '0) && (banks_done[1] != '0);

  always_ff @(posedge clk) begin
    if (start && accept) begin
      done_ctx[done_tail]   <= header_ctx;
      done_count[done_tail] <= header_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head   <= '0;
      done_tail   <= '0;
      done_used   <= '0;
      banks_done  <= '0;
      wdone_valid <= 1'b0;
    end else begin
      if (start && accept) begin
        done_tail <= done_tail + 1'b1;
      end
      if (done_fire) begin
        done_head <= done_head + 1'b1;
      end
      done_used <= done_used + ((start && accept) ? 3'd1 : 3'd0) - (done_fire ? 3'd1 : 3'd0);
      for (int b = 0; b < 2; b++) begin
        banks_done[b] <= banks_done[b] + (end_written[b] ? 3'd1 : 3'd0) - (done_fire ? 3'd1 : 3'd0);
      end
      wdone_valid <= done_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (done_fire) begin
      wdone_ctx   <= done_ctx[done_head];
      wdone_count <= done_count[done_head];
    end
  end

  // CHECKS
  grant_with_cell: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!grant_valid || start));

  cell_with_grant: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!(start && port_ready) || grant_valid));

  one_source: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (start_source != 2'b11));

  cells_apart: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!start || !busy || (arrival == 3'd4)));

  push_foreseen: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || ((push_valid & ~$past(push_next)) == '0));

  banks_alternate: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!(main_valid && lone_valid) || (main_bank != lone_bank)));

  done_fifo_room: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!(start && accept) || done_fire || (done_used < 3'd4)));

  done_in_order: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!done_fire || (done_used != '0)));

endmodule
