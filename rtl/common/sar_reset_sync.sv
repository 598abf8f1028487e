// Reset synchronizer: asserts at once, releases on the third edge of clk.
module sar_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       release_n;

  // Only these flops take the reset asynchronously.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan shift and capture see the pin directly.
  assign release_n = stage[1] | test_mode;

  // The output is also gated by the input, so that it is low whenever the
  // input is, from the first moment and whatever state the flops start in.
  // The kit cell is instantiated so that the constraints can name its arc
  // from the input, which in the functional mode carries only the assertion:
  // the input rises while the flops are still clear.
  AND2x2_ASAP7_75t_R u_release_gate (
    .A (rst_in_n),
    .B (release_n),
    .Y (rst_out_n)
  );

endmodule
