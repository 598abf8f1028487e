// Starts the egress round once, a set delay after the marker pair that locks the aligner.
module egress_round_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lock_release,   // marker pair that locks the aligner, released
  input  logic [9:0] egress_offset,
  output logic       egress_sync
);

  logic       delay_pending;
  logic [9:0] delay_count;
  logic       fire;

  // Offsets of 0 and 1 both start the round in the cycle after the release.
  assign fire = (lock_release & (egress_offset <= 10'd1)) |
                (delay_pending & ~lock_release & (delay_count == 10'd1));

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_sync <= 1'b0;
    end else begin
      egress_sync <= fire;
    end
  end

endmodule
