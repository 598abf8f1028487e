`timescale 1ps/1ps
module reset_sync_tb;

  localparam int LANES       = 16;
  localparam int PULSES      = 300;
  localparam int SHOWN_LIMIT = 20;   // messages shown of each check

  // RESULTS
  int errors;
  int fired [string];
  int lanes_done;
  int releases;
  int short_pulses;
  int released_starts;               // second flop set or unknown at time 0

  function automatic void check_failed(string check, int lane, string msg);
    errors++;
    if (!fired.exists(check)) fired[check] = 0;
    fired[check]++;
    if (fired[check] <= SHOWN_LIMIT)
      $display("ASSERT (%s) lane %0d at %0t ps: %s", check, lane, $time, msg);
  endfunction

  // LANES
  // Each lane has its own clock period and phase. Clock edges fall on even
  // picoseconds and input edges on odd ones, so that no input edge meets a
  // clock edge in the same time step. The clock and the input are two-state
  // variables, so that time 0 brings no edge: with the input low from the
  // start, a random start state of the flops stays until the first rising
  // edge clears it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bit     clk = lane % 2;
    bit     rst_in_n;
    logic   rst_out_n;
    int     half_ps;
    longint last_rise = -1;
    int     edges_low;               // rising edges since the output fell
    int     edges_high;              // rising edges since the input rose

    sar_reset_sync u_dut (
      .clk       (clk),
      .rst_in_n  (rst_in_n),
      .test_mode (1'b0),
      .rst_out_n (rst_out_n)
    );

    // CLOCK
    initial begin
      half_ps = 2 * $urandom_range(175, 325);
      #(2 * $urandom_range(1, half_ps / 2));
      forever begin
        clk = ~clk;
        #(half_ps);
      end
    end

    // EDGE BOOKKEEPING
    // The output rises after the flops have updated, so the edge that
    // releases it is counted first. That edge still samples the output low.
    always @(posedge clk) begin
      last_rise = $time;
      edges_low++;
      if (rst_in_n) edges_high++;
    end

    always @(negedge rst_out_n) edges_low = 0;
    always @(posedge rst_in_n) edges_high = 0;

    // CHECKS
    // The value that the output takes at time 0 is not a rise.
    always @(posedge rst_out_n) begin
      if ($time > 0) begin
        releases++;
        release_on_edge: assert ($time == last_rise)
          else check_failed("a", lane, $sformatf("output rose %0d ps after the last rising clock edge", $time - last_rise));
        release_held: assert (edges_low >= 2)
          else check_failed("b", lane, $sformatf("output rose with %0d rising edges since it fell", edges_low));
      end
    end

    function automatic void low_with_input(string where);
      low_while_input_low: assert (rst_out_n === 1'b0)
        else check_failed("c", lane, $sformatf("output %b with the input low, %s", rst_out_n, where));
    endfunction

    always @(negedge clk) begin
      if (!rst_in_n) low_with_input("at a falling clock edge");
      released_by_third: assert (!rst_in_n || edges_high < 3 || rst_out_n === 1'b1)
        else check_failed("d", lane, $sformatf("output %b after %0d rising edges with the input high", rst_out_n, edges_high));
    end

    // STIMULUS
    task automatic hold_for(int delay_ps);
      longint target = $time + delay_ps;
      if (target % 2 == 0) target++;
      #(target - $time);
    endtask

    initial begin
      int period_ps;
      #1;
      if (u_dut.stage[1] !== 1'b0) released_starts++;
      low_with_input("1 ps after time 0");
      period_ps = 2 * half_ps;

      // Low from time 0 over the first edges
      hold_for($urandom_range(period_ps, 3 * period_ps));

      for (int i = 0; i < PULSES; i++) begin
        low_with_input("just before the input rose");
        rst_in_n = 1'b1;

        // A quarter of the high times end before the release
        if ($urandom_range(0, 3) == 0) hold_for($urandom_range(1, 2 * period_ps));
        else hold_for($urandom_range(3 * period_ps, 8 * period_ps));

        rst_in_n = 1'b0;
        #1;
        low_with_input("1 ps after the input fell");

        // Half of the pulses are shorter than a clock period
        case ($urandom_range(0, 3))
          0, 1: begin
            hold_for($urandom_range(1, period_ps - 2));
            short_pulses++;
          end
          2: hold_for($urandom_range(period_ps, 4 * period_ps));
          default: hold_for($urandom_range(4 * period_ps, 8 * period_ps));
        endcase
      end

      rst_in_n = 1'b1;
      hold_for(4 * period_ps);
      lanes_done++;
    end
  end

  // SUMMARY
  initial begin
    wait (lanes_done == LANES);
    $display("%0d lanes, %0d releases, %0d pulses shorter than a clock period, %0d lanes started with the second flop not clear",
             LANES, releases, short_pulses, released_starts);
    if (released_starts == 0)
      check_failed("start", -1, "no lane started with its second flop set or unknown, so the time-0 case went unchecked");
    if (short_pulses == 0 || releases < LANES * PULSES / 2)
      check_failed("stimulus", -1, "too few short pulses or releases");
    foreach (fired[check]) $display("check (%s) failed %0d times", check, fired[check]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("reset synchronizer bench failed");
    end
    $finish;
  end

endmodule
