`timescale 1ns/1ps
module sar_tb;
  import sar_tb_pkg::*;
  import sar_tb_env::*;

  // CLOCKS AND RESETS
  logic fab_clk = 1'b0;
  logic rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  logic tx_clk0, tx_clk1, tx_clk2, tx_clk3;
  logic pclk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic rx_rst0_n = 1'b0, rx_rst1_n = 1'b0, rx_rst2_n = 1'b0, rx_rst3_n = 1'b0;
  logic tx_rst0_n = 1'b0, tx_rst1_n = 1'b0, tx_rst2_n = 1'b0, tx_rst3_n = 1'b0;
  logic prst_n = 1'b0;

  // PLANES
  logic [255:0] plane0_tx_data, plane1_tx_data, plane0_rx_data, plane1_rx_data;
  logic         plane0_tx_sop, plane0_tx_mark, plane0_tx_valid;
  logic         plane1_tx_sop, plane1_tx_mark, plane1_tx_valid;
  logic         plane0_rx_sop, plane0_rx_mark, plane0_rx_valid;
  logic         plane1_rx_sop, plane1_rx_mark, plane1_rx_valid;

  // LINE PORTS
  logic [127:0] demap0_data, demap1_data, demap2_data, demap3_data;
  logic [6:0]   demap0_ctx, demap1_ctx, demap2_ctx, demap3_ctx;
  logic         demap0_valid, demap1_valid, demap2_valid, demap3_valid;
  logic [127:0] map0_data, map1_data, map2_data, map3_data;
  logic [6:0]   map0_ctx, map1_ctx, map2_ctx, map3_ctx;
  logic         map0_valid, map1_valid, map2_valid, map3_valid;

  // APB AND TEST
  logic [15:0] apb_paddr;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [31:0] apb_pwdata, apb_prdata;
  logic        apb_pready, apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;

  sar_top dut (.*);

  // CLOCK GENERATORS
  int fab_high_ps = 470;
  int fab_low_ps  = 471;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    fab_high_ps   = int'(period * 1000.0) / 2;
    fab_low_ps    = int'(period * 1000.0) - fab_high_ps;
    fab_period_ns = (fab_high_ps + fab_low_ps) / 1000.0;
  end

  always begin
    #(fab_low_ps / 1000.0) fab_clk = 1'b1;
    #(fab_high_ps / 1000.0) fab_clk = 1'b0;
  end

  real fab_rise_ns;

  always @(posedge fab_clk) fab_rise_ns = $realtime;

  // The line clocks share one generator: they are asynchronous to fab_clk
  // and pclk, and separate phases would only multiply the simulator's time
  // steps.
  logic line_clk = 1'b0;

  initial begin
    #0.113;
    forever begin
      #0.572 line_clk = 1'b1;
      #0.573 line_clk = 1'b0;
    end
  end

  assign {rx_clk0, rx_clk1, rx_clk2, rx_clk3} = {4{line_clk}};
  assign {tx_clk0, tx_clk1, tx_clk2, tx_clk3} = {4{line_clk}};

  // +pclk_ns=N runs the APB faster where a run needs no real pclk, and
  // +table_pclk_ns=N sets the period of the workload's table phase. A run
  // may stretch one low phase by pclk_stretch_ns, which moves the phase of
  // pclk against fab_clk.
  real pclk_half_ns = 5.0;
  real table_pclk_ns = 1.25;
  real pclk_stretch_ns = 0.0;

  initial begin
    real period;
    if ($value$plusargs("pclk_ns=%f", period)) pclk_half_ns = period / 2.0;
    if ($value$plusargs("table_pclk_ns=%f", period)) table_pclk_ns = period;
    u_apb.sample_ns = 0.8 * pclk_half_ns;
    #0.05;
    forever begin
      #(pclk_half_ns);
      if (!pclk && pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
      pclk = ~pclk;
    end
  end

  // A run may move to another pclk period between accesses
  task automatic set_pclk_period(real period);
    @(negedge pclk);
    pclk_half_ns = period / 2.0;
    u_apb.sample_ns = 0.8 * pclk_half_ns;
  endtask

  // BENCH COMPONENTS
  tb_apb_master u_apb (
    .pclk    (pclk),
    .prst_n  (prst_n),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  tb_plane_loop u_loop (
    .fab_clk   (fab_clk),
    .tx0_data  (plane0_tx_data), .tx0_sop (plane0_tx_sop), .tx0_mark (plane0_tx_mark), .tx0_valid (plane0_tx_valid),
    .tx1_data  (plane1_tx_data), .tx1_sop (plane1_tx_sop), .tx1_mark (plane1_tx_mark), .tx1_valid (plane1_tx_valid),
    .rx0_data  (plane0_rx_data), .rx0_sop (plane0_rx_sop), .rx0_mark (plane0_rx_mark), .rx0_valid (plane0_rx_valid),
    .rx1_data  (plane1_rx_data), .rx1_sop (plane1_rx_sop), .rx1_mark (plane1_rx_mark), .rx1_valid (plane1_rx_valid)
  );

  tb_plane_tx_monitor u_tx_monitor (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .plane0_data  (plane0_tx_data), .plane0_sop (plane0_tx_sop), .plane0_mark (plane0_tx_mark), .plane0_valid (plane0_tx_valid),
    .plane1_data  (plane1_tx_data), .plane1_sop (plane1_tx_sop), .plane1_mark (plane1_tx_mark), .plane1_valid (plane1_tx_valid)
  );

  tb_plane_rx_monitor u_rx_monitor (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .plane0_data  (plane0_rx_data), .plane0_sop (plane0_rx_sop), .plane0_mark (plane0_rx_mark), .plane0_valid (plane0_rx_valid),
    .plane1_data  (plane1_rx_data), .plane1_sop (plane1_rx_sop), .plane1_mark (plane1_rx_mark), .plane1_valid (plane1_rx_valid)
  );

  tb_demap_driver #(.PORT(0)) u_demap0 (.rx_clk(rx_clk0), .data(demap0_data), .ctx(demap0_ctx), .valid(demap0_valid));
  tb_demap_driver #(.PORT(1)) u_demap1 (.rx_clk(rx_clk1), .data(demap1_data), .ctx(demap1_ctx), .valid(demap1_valid));
  tb_demap_driver #(.PORT(2)) u_demap2 (.rx_clk(rx_clk2), .data(demap2_data), .ctx(demap2_ctx), .valid(demap2_valid));
  tb_demap_driver #(.PORT(3)) u_demap3 (.rx_clk(rx_clk3), .data(demap3_data), .ctx(demap3_ctx), .valid(demap3_valid));

  tb_map_monitor #(.PORT(0)) u_map0 (.tx_clk(tx_clk0), .tx_rst_n(tx_rst0_n), .fab_clk(fab_clk), .data(map0_data), .ctx(map0_ctx), .valid(map0_valid));
  tb_map_monitor #(.PORT(1)) u_map1 (.tx_clk(tx_clk1), .tx_rst_n(tx_rst1_n), .fab_clk(fab_clk), .data(map1_data), .ctx(map1_ctx), .valid(map1_valid));
  tb_map_monitor #(.PORT(2)) u_map2 (.tx_clk(tx_clk2), .tx_rst_n(tx_rst2_n), .fab_clk(fab_clk), .data(map2_data), .ctx(map2_ctx), .valid(map2_valid));
  tb_map_monitor #(.PORT(3)) u_map3 (.tx_clk(tx_clk3), .tx_rst_n(tx_rst3_n), .fab_clk(fab_clk), .data(map3_data), .ctx(map3_ctx), .valid(map3_valid));

  // CONTROL OUTPUTS KNOWN AFTER RESET
  bit xcheck_on;

  always @(posedge fab_clk)
    if (xcheck_on && $isunknown({plane0_tx_valid, plane0_tx_sop, plane0_tx_mark, plane1_tx_valid, plane1_tx_sop, plane1_tx_mark}))
      fail("plane control output unknown");

  always @(posedge pclk)
    if (xcheck_on && $isunknown({apb_pready, apb_pslverr, map0_valid, map1_valid, map2_valid, map3_valid}))
      fail("APB or mapper control output unknown");

  `include "sar_tb_tasks.svh"
  `include "sar_tb_runs.svh"

  // RUN SELECTION
  // Each run is a process of its own, which keeps every one of them small
  // for the simulator's compiler.
  string test_name;
  int    seed;
  bit    ready_to_run;

  `define RUN(NAME, TASK) initial begin wait (ready_to_run); if (test_name == NAME) begin TASK(); finish_run(); end end
  `RUN("workload", run_workload)
  `RUN("rates", run_rates)
  `RUN("first_cell", run_first_cell)
  `RUN("delay_step", run_delay_step)
  `RUN("markers", run_markers)
  `RUN("port_disable", run_port_disable)
  `RUN("resets", run_resets)
  `RUN("traffic_changes", run_traffic_changes)
  `RUN("registers", run_registers)
  `RUN("congestion", run_congestion)
  `RUN("late_and_wait", run_late_and_wait)
  `RUN("xcheck", run_xcheck)
  `RUN("rate_mix", run_rate_mix)
  `RUN("size_mix", run_size_mix)
  `RUN("late_words", run_late_words)
  `RUN("sram_bunch", run_sram_bunch)
  `RUN("queue_hold", run_queue_hold)
  `RUN("late_count", run_late_count)
  `RUN("pool_read", run_pool_read)
  `RUN("pool_drop", run_pool_drop)
  `undef RUN

  initial begin
    wait (ready_to_run);
    case (test_name)
      "workload", "rates", "first_cell", "delay_step", "markers", "port_disable", "resets",
      "traffic_changes", "registers", "congestion", "late_and_wait", "xcheck", "rate_mix", "size_mix", "late_words", "sram_bunch",
      "queue_hold", "late_count", "pool_read", "pool_drop": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    for (int p = 0; p < NPORT; p++)
      for (int g = 0; g < 2; g++)
        for (int e = 0; e < CAL_ENTRIES; e++) begin
          in_cal[p][g][e] = -1;
          eg_cal[p][g][e] = -1;
        end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    info($sformatf("run %s, seed %0d, fab_clk period %0.3f ns", test_name, seed, fab_period_ns));
    ready_to_run = 1;
  end

  // WATCHDOG
  // +watchdog_us=N cuts a run short, for a quick look at the first part
  int watchdog_cap_us = 1000000;

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_cap_us));
    #1;
    while ($realtime < watchdog_us * 1000.0 && $realtime < watchdog_cap_us * 1000.0) #1000;
    fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_run();
  end

  // +progress prints the simulated time every 10 us
  initial
    if ($test$plusargs("progress"))
      forever begin
        #10000;
        info($sformatf("progress %0d us", int'($realtime / 1000.0)));
      end

  initial begin
    wait (errors >= error_limit);
    info("too many errors, run stopped");
    finish_run();
  end

endmodule
