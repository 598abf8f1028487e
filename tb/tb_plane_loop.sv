`timescale 1ns/1ps
module tb_plane_loop (
  input  logic         fab_clk,
  input  logic [255:0] tx0_data,
  input  logic         tx0_sop,
  input  logic         tx0_mark,
  input  logic         tx0_valid,
  input  logic [255:0] tx1_data,
  input  logic         tx1_sop,
  input  logic         tx1_mark,
  input  logic         tx1_valid,
  output logic [255:0] rx0_data,
  output logic         rx0_sop,
  output logic         rx0_mark,
  output logic         rx0_valid,
  output logic [255:0] rx1_data,
  output logic         rx1_sop,
  output logic         rx1_mark,
  output logic         rx1_valid
);
  import sar_tb_pkg::*;
  import sar_tb_env::*;

  typedef struct {
    cell_bits_t bits;
    logic [3:0] mark;
    int         t;
  } plane_cell_t;

  plane_cell_t queue [2][$];
  cell_bits_t  capture [2];
  logic [3:0]  capture_mark [2];
  int          capture_word [2] = '{4, 4};
  int          capture_cycle [2];
  plane_cell_t out [2];
  int          out_word [2] = '{4, 4};
  logic [255:0] drive_data [2];
  logic        drive_sop [2];
  logic        drive_mark [2];
  logic        drive_valid [2];

  initial begin
    rx0_data = '0; rx0_sop = 0; rx0_mark = 0; rx0_valid = 0;
    rx1_data = '0; rx1_sop = 0; rx1_mark = 0; rx1_valid = 0;
  end

  // FAULTS
  // Returns 0 when the cell is to be lost from the plane.
  function automatic bit apply_faults(int plane, ref plane_cell_t pc);
    header_t h = decode_header(pc.bits);
    foreach (faults[i]) begin
      fault_t f = faults[i];
      bit marker_fault = f.kind <= F_FRAME || f.kind == F_FRAME_BACK;
      if (f.kind == F_STALL || f.done_cycle >= 0 || pc.t < f.after) continue;
      if (f.plane >= 0 && f.plane != plane) continue;
      if (marker_fault && h.kind != TYPE_MARKER) continue;
      if (!marker_fault && (h.kind != TYPE_DATA || h.dport != f.dport || h.dctx != f.dctx)) continue;
      faults[i].done_cycle = pc.t;
      info($sformatf("plane %0d: fault %0d applied to a cell of type %0d (dest %0d/%0d seq %0d frame %0d)",
                     plane, f.kind, h.kind, h.dport, h.dctx, h.seq, h.frame));
      case (f.kind)
        F_MARKER_TO_IDLE, F_DATA_TO_IDLE: begin
          pc.bits = '0;
          pc.mark = '0;
        end
        F_MARKER_REMOVE: return 0;
        F_FRAME: pc.bits = fix_bip8(set_cell_byte(pc.bits, 7, cell_byte(pc.bits, 7) + 8'd1));
        F_FRAME_BACK: pc.bits = fix_bip8(set_cell_byte(pc.bits, 7, cell_byte(pc.bits, 7) - 8'd1));
        F_BIP:   pc.bits = set_cell_byte(pc.bits, 15, cell_byte(pc.bits, 15) ^ 8'h01);
        F_TYPE3: pc.bits = fix_bip8(set_cell_byte(pc.bits, 0, cell_byte(pc.bits, 0) | 8'hC0));
        F_COUNT: pc.bits = fix_bip8(set_cell_byte(pc.bits, 4, 8'd103));
        default: ;
      endcase
      return 1;
    end
    return 1;
  endfunction

  // Stall behind a marker
  function automatic void stall_after_marker(int plane, int sent_at, int t);
    foreach (faults[i]) begin
      if (faults[i].kind != F_STALL || faults[i].done_cycle >= 0 || faults[i].plane != plane || sent_at < faults[i].after) continue;
      faults[i].done_cycle = t;
      loop_delay[plane] += 8;
      info($sformatf("plane %0d falls 8 words behind after its marker", plane));
      return;
    end
  endfunction

  // FILL OF IDLE CELLS
  function automatic void fill_idle(ref plane_cell_t pc);
    int count = MIN_COUNT + fill_cells % (MAX_COUNT - MIN_COUNT + 1);
    payload_bits_t payload = {28{mix32(fill_cells)}};
    if (fill_dport < 0 || pc.mark != 0 || decode_header(pc.bits).kind != TYPE_IDLE) return;
    payload &= ~({896{1'b1}} >> (8 * count));
    pc.bits = '0;
    pc.bits[895:0] = payload;
    pc.bits = set_cell_byte(pc.bits, 0, {2'(TYPE_DATA), 2'b00, 4'(fill_dport)});
    pc.bits = set_cell_byte(pc.bits, 1, 8'(fill_dctx));
    pc.bits = set_cell_byte(pc.bits, 2, 8'(fill_cells >> 8));
    pc.bits = set_cell_byte(pc.bits, 3, 8'(fill_cells));
    pc.bits = set_cell_byte(pc.bits, 4, 8'(count));
    pc.bits = fix_bip8(pc.bits);
    fill_cells++;
  endfunction

  bit   complete [2];
  event captured;

  function automatic void take(int plane, logic [255:0] data, logic sop, logic mark, logic valid, int t);
    if (valid !== 1'b1) return;
    if (sop === 1'b1) begin
      capture_word[plane]  = 0;
      capture_cycle[plane] = t;
    end
    if (capture_word[plane] >= 4) return;
    capture[plane][1023 - 256 * capture_word[plane] -: 256] = data;
    capture_mark[plane][capture_word[plane]] = mark;
    capture_word[plane]++;
    if (capture_word[plane] == 4) complete[plane] = 1;
  endfunction

  // Faults are applied as a cell is queued, in a process of its own
  always @(captured) begin
    for (int p = 0; p < 2; p++)
      if (complete[p]) begin
        automatic plane_cell_t pc = '{bits: capture[p], mark: capture_mark[p], t: capture_cycle[p]};
        fill_idle(pc);
        if (apply_faults(p, pc)) queue[p].push_back(pc);
        complete[p] = 0;
      end
  end

  function automatic void send(int plane, int t);
    drive_valid[plane] = 0;
    drive_sop[plane]   = 0;
    drive_mark[plane]  = 0;
    drive_data[plane]  = '0;
    if (out_word[plane] >= 4 && queue[plane].size() > 0 && loop_connected &&
        queue[plane][0].t + loop_delay[plane] <= t) begin
      out[plane] = queue[plane].pop_front();
      out_word[plane] = 0;
      if (out[plane].mark[0]) stall_after_marker(plane, out[plane].t, t);
    end
    if (out_word[plane] < 4) begin
      drive_valid[plane] = 1;
      drive_sop[plane]   = out_word[plane] == 0;
      drive_mark[plane]  = out[plane].mark[out_word[plane]];
      drive_data[plane]  = out[plane].bits[1023 - 256 * out_word[plane] -: 256];
      out_word[plane]++;
    end
  endfunction

  always @(posedge fab_clk) begin
    automatic int t = now_cycle();
    take(0, tx0_data, tx0_sop, tx0_mark, tx0_valid, t);
    take(1, tx1_data, tx1_sop, tx1_mark, tx1_valid, t);
    if (complete[0] || complete[1]) -> captured;
    if (!loop_connected) begin
      queue[0].delete();
      queue[1].delete();
    end
    send(0, t);
    send(1, t);
    rx0_data  <= drive_data[0];
    rx0_sop   <= drive_sop[0];
    rx0_mark  <= drive_mark[0];
    rx0_valid <= drive_valid[0];
    rx1_data  <= drive_data[1];
    rx1_sop   <= drive_sop[1];
    rx1_mark  <= drive_mark[1];
    rx1_valid <= drive_valid[1];
  end

endmodule
