// Single-port 256x128 SRAM wrapper: read data one cycle after the request.
module sar_sram_256x128 (
  input  logic         clk,
  input  logic         req,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
