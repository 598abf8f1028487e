`timescale 1ns/1ps
module tb_reset_edge_check #(
  parameter string NAME = "",
  parameter bit    OWN_RESET_EXEMPT = 1   // 0: no change outside an edge, in reset or not
) (
  input logic clock,
  input logic reset_n,
  input logic test_mode,
  input logic steer
);
  import sar_tb_env::*;

  realtime rise_at  = -1.0;
  realtime reset_at = -1.0;

  always @(posedge clock) rise_at = $realtime;
  always @(reset_n) reset_at = $realtime;

  // Judged a picosecond later, once every process of the time step has run.
  // A change together with the receiving side's own reset is exempt unless
  // OWN_RESET_EXEMPT is 0, and so is test mode, where the synchronizers are
  // bypassed. Before the first edge the net only leaves its unknown start.
  always @(steer) begin
    automatic realtime changed = $realtime;
    fork
      begin
        #0.001;
        if (OWN_RESET_EXEMPT)
          assert (reset_n !== 1'b1 || reset_at == changed || test_mode !== 1'b0 || rise_at == changed)
            else fail($sformatf("%m: %s changed %0.3f ns after a rising edge of its clock, with its own side out of reset",
                                NAME, changed - rise_at));
        else
          assert (rise_at < 0.0 || test_mode !== 1'b0 || rise_at == changed)
            else fail($sformatf("%m: %s changed %0.3f ns after a rising edge of its clock, %s",
                                NAME, changed - rise_at, (reset_n === 1'b1) ? "with its own side out of reset" : "in its own side's reset"));
      end
    join_none
  end

endmodule

// NETS STEERED BY ANOTHER DOMAIN'S RESET
// Sign-off's bench check refuses a bench that binds into the design, so this
// file is on the list of make's runs only, and not on the design's bench list.
bind egress_unloader tb_reset_edge_check #(.NAME("fifo_flush")) u_fifo_flush_check (
  .clock (clk), .reset_n (rst_n), .test_mode (test_mode), .steer (fifo_flush)
);

bind ingress_context_table tb_reset_edge_check #(.NAME("word_flush")) u_word_flush_check (
  .clock (clk), .reset_n (rst_n), .test_mode (test_mode), .steer (word_flush)
);

bind cfg_bridge tb_reset_edge_check #(.NAME("down")) u_down_check (
  .clock (pclk), .reset_n (p_rst_n), .test_mode (test_mode), .steer (down)
);

// EGRESS FIFO READ SIDE
// The read step moves the load pointer, which no reset clears, and feeds
// map_valid, which must be 0 from the edge after a tx or fab reset asserts.
// It may therefore change only at an edge of tx_clk, in reset too.
bind egress_unloader tb_reset_edge_check #(.NAME("read"), .OWN_RESET_EXEMPT(0)) u_read_check (
  .clock (tx_clk), .reset_n (tx_rst_n), .test_mode (test_mode), .steer (read)
);
