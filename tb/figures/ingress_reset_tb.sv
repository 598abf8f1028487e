// Finds the first demapper word that the ingress FIFO takes after an rx reset, at random phases.
`timescale 1ns/1ps
module ingress_reset_tb;
  import sar_pkg::*;
  logic rx_clk = 0, clk = 0, rx_rst_n = 0, fab_rst_n = 0, rst_n;
  logic [127:0] demap_data; logic [6:0] demap_ctx = 0; logic demap_valid = 1;
  logic [15:0] rx_drop_gray; logic word_valid; logic [6:0] word_ctx; logic [3:0] word_index;
  logic word_take, word_flush, release_word; logic [15:0] release_select; logic [127:0] release_data;
  real phase; int worst = 0, best = 1000, trial; int edge_idx = 0; int rise_edge; int first_taken; bit seen;
  ingress_cdc dut (.rx_clk, .rx_rst_n, .clk, .rst_n, .fab_rst_n_raw(fab_rst_n), .test_mode(1'b0),
    .demap_data, .demap_ctx, .demap_valid, .rx_drop_gray, .word_valid, .word_ctx, .word_index, .word_take,
    .word_flush, .release_select, .release_data, .release_word);
  sar_reset_sync u_fr (.clk(clk), .rst_in_n(fab_rst_n), .test_mode(1'b0), .rst_out_n(rst_n));
  initial forever #0.4705 clk = ~clk;
  initial begin #0.13; forever #0.5724 rx_clk = ~rx_clk; end
  always @(posedge rx_clk) begin edge_idx++; demap_data <= edge_idx; end
  assign word_take = word_valid;
  logic [3:0] tq [$]; logic [4:0] dly;
  always @(posedge clk) begin
    if (word_take) tq.push_back(word_index);
    release_word <= 0; release_select <= 0;
    if (word_flush) tq.delete();
    else if (tq.size() > 3) begin automatic logic [3:0] i = tq.pop_front(); release_word <= 1; release_select <= 16'(1) << i; end
  end
  int last_data = -1; int gaps = 0;
  always @(posedge clk) if (release_word) begin
    automatic int d = int'(release_data);
    if (!seen && d > rise_edge) begin seen = 1; first_taken = d - rise_edge; end
    else if (seen && d != last_data + 1) gaps++;
    if (seen) last_data = d;
  end
  initial begin
    fab_rst_n = 0; #20 fab_rst_n = 1; #50;
    for (trial = 0; trial < 300; trial++) begin
      #($urandom_range(0, 2000) / 1000.0);
      rx_rst_n = 0; #($urandom_range(5000, 15000) / 1000.0);
      rx_rst_n = 1; rise_edge = edge_idx; seen = 0;
      #100;
      if (!seen) $display("never taken");
      else begin if (first_taken > worst) worst = first_taken; if (first_taken < best) best = first_taken; end
    end
    $display("FIGURE rx reset: first word taken is sampled at rx_clk edge %0d to %0d after the rise, %0d gaps after it", best + 1, worst + 1, gaps);
    $finish;
  end
endmodule
