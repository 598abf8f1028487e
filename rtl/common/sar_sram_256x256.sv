// Single-port 256x256 SRAM wrapper: read data one cycle after the request.
module sar_sram_256x256 (
  input  logic         clk,
  input  logic         req,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_256x256 u_mem (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
