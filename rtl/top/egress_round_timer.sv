// Starts the egress round a set delay after the marker pair that locks the
// aligner, and then marks the start of every later round, so that a port that
// comes up after the lock joins the running ports' round.
module egress_round_timer
  import sar_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lock_release,   // marker pair that locks the aligner, released
  input  logic [9:0] egress_offset,
  output logic       egress_sync
);

  logic       delay_pending;
  logic [9:0] delay_count;
  logic       start;
  logic       fire;
  logic       running;
  logic [9:0] round_count;

  localparam int ROUND_CYCLES = ROUND_SLOTS * SLOT_CYCLES;

  // Offsets of 0 and 1 both start the round in the cycle after the release.
  assign start = (lock_release & (egress_offset <= 10'd1)) |
                 (delay_pending & ~lock_release & (delay_count == 10'd1));

  // A later round starts ROUND_CYCLES after the last start, the same cycle in
  // which the running calendars end their round by themselves.
  assign fire = start | (running & (round_count == '0));

  // DELAY AFTER LOCK
  // A relock restarts the delay, and the calendars run free between locks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_pending <= 1'b0;
      delay_count   <= '0;
    end else if (lock_release) begin
      delay_pending <= egress_offset > 10'd1;
      delay_count   <= egress_offset - 10'd1;
    end else if (delay_pending) begin
      delay_count <= delay_count - 10'd1;
      if (delay_count == 10'd1) begin
        delay_pending <= 1'b0;
      end
    end
  end

  // ROUND REPEAT
  // The count runs on from the first start until reset. A relock restarts it
  // at the new start, so the phase changes once, as it did for a single pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      round_count <= '0;
    end else if (fire) begin
      running     <= 1'b1;
      round_count <= 10'(ROUND_CYCLES - 1);
    end else if (running) begin
      round_count <= round_count - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_sync <= 1'b0;
    end else begin
      egress_sync <= fire;
    end
  end

endmodule
