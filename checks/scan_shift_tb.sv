// Shifts a pattern through every scan chain of a netlist and checks it at each scan_out.
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_expected::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN = 64;            // bits checked past the longest chain

  // CHAIN SIZES
  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  // DESIGN
  logic                clock = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  scan_shift_dut dut (.*);

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // PATTERN
  // Each chain gets its own xorshift sequence, so that chains which were
  // swapped or joined show up as mismatches.
  bit   pattern [CHAINS][];
  logic seen    [CHAINS][];

  function automatic void fill_patterns(int unsigned seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = seed ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = new[CYCLES];
      seen[chain] = new[CYCLES + 1];
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end
  endfunction

  // SHIFT
  // Bit n enters at rising edge n + 1 and, after a chain of length L, is
  // sampled at the falling edge after rising edge n + L.
  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < CYCLES) scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // JUDGEMENT
  function automatic bit fits(int chain, int source, int length, bit inverted);
    for (int cycle = length; cycle <= CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (pattern[source][cycle - length] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  // The input, length and polarity that the samples fit, for the report of
  // a failure; a fit needs at least MARGIN / 2 bits
  function automatic string fitted(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int length = 1; length <= CYCLES - MARGIN / 2; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (fits(chain, source, length, inverted[0])) begin
            return $sformatf("fits scan_in[%0d] at length %0d %s", source, length,
                             inverted ? "inverted" : "true");
          end
        end
      end
    end
    return "fits no input";
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic int judge(int chain);
    int arrival = -1;
    int unknown = 0;
    int wrong = 0;
    string faults = "";
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      if (arrival < 0 && !$isunknown(seen[chain][cycle])) arrival = cycle;
      if (cycle >= LENGTH[chain]) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) wrong++;
      end
    end
    if (LENGTH[chain] > LIMIT) faults = {faults, $sformatf(" longer than the limit of %0d,", LIMIT)};
    if (arrival < 0) faults = {faults, " no bit arrived,"};
    else if (arrival != LENGTH[chain]) faults = {faults, $sformatf(" first bit after %0d cycles,", arrival)};
    if (unknown > 0) faults = {faults, $sformatf(" %0d unknown bits after the flush,", unknown)};
    if (wrong > 0) faults = {faults, $sformatf(" %0d wrong bits, %s,", wrong, fitted(chain))};
    $display("%5d  %s %6d  %s %7d  %6d  %s", chain, padded(DOMAIN[chain], 16), LENGTH[chain],
             padded(INVERTED[chain] ? "inverted" : "true", 8), arrival, CYCLES - LENGTH[chain] + 1,
             faults == "" ? "pass" : {"FAIL", faults.substr(0, faults.len() - 2)});
    return faults != "";
  endfunction

  initial begin
    int unsigned seed;
    int failed;
    seed = 1;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    fill_patterns(seed);
    shift();
    $display("scan shift of %s, %0d chains, %0d cycles of %0.1f ns, seed %0d",
             LEVEL, CHAINS, CYCLES, PERIOD_NS, seed);
    $display("%5s  %s %6s  %s %7s  %6s  %s", "chain", padded("domain", 16), "length",
             padded("output", 8), "arrival", "bits", "result");
    for (int chain = 0; chain < CHAINS; chain++) failed += judge(chain);
    if (failed > 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
