`timescale 1ns/1ps
module tb_apb_master (
  input  logic        pclk,
  input  logic        prst_n,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import sar_tb_env::*;

  localparam int MAX_WAITS = 400;

  real sample_ns = 4.0;   // after the falling edge of pclk, 0.4 of the period
  bit  busy;
  int  accesses;
  real idle_from = -1.0;  // falling edge at which the last access ended

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
  end

  // Callers hand a transfer to one server process, so that the protocol
  // exists once however many places start accesses.
  bit          request;
  bit          done;
  bit          request_other;   // a transfer to another slave of the bus, psel low
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;
  bit          answer_err;
  bit          answer_aborted;

  // One transfer. 'aborted' is set when prst_n ends it before pready.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, output bit aborted, input bit other = 0);
    while (busy) @(negedge pclk);
    busy          = 1;
    request_other = other;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    done          = 0;
    request       = 1;
    wait (done);
    rdata   = answer_rdata;
    err     = answer_err;
    aborted = answer_aborted;
    busy    = 0;
  endtask

  initial forever begin
    int waits;
    wait (request);
    request        = 0;
    waits          = 0;
    answer_aborted = 0;
    answer_err     = 0;
    answer_rdata   = '0;
    if (prst_n !== 1'b1) begin
      fail($sformatf("bench: APB access to %04h started during prst_n", request_addr));
      answer_aborted = 1;
    end else begin
      // Inputs change at the falling edge of pclk and the slave's outputs
      // are sampled a tenth of a period before the rising edge that takes
      // them. A process that drives at the rising edge races with the
      // design's registers in some simulators. An access asked for at the
      // edge that ended the last one starts its setup phase there, back to
      // back.
      if ($realtime != idle_from) @(negedge pclk);
      paddr   = request_addr;
      pwrite  = request_write;
      pwdata  = request_write ? request_wdata : 32'h0;
      psel    = !request_other;
      penable = 1'b0;

      @(negedge pclk);
      penable = 1'b1;
      // The other slave answers without a wait state
      while (!request_other) begin
        #(sample_ns);
        if (prst_n !== 1'b1) begin
          answer_aborted = 1;
          break;
        end
        if (pready === 1'b1) begin
          answer_err   = pslverr === 1'b1;
          answer_rdata = prdata;
          if ($isunknown(pslverr)) fail($sformatf("APB pslverr unknown on the access to %04h", request_addr));
          if (!request_write && $isunknown(prdata) && pslverr !== 1'b1)
            fail($sformatf("APB read of %04h returned unknown bits %08h", request_addr, prdata));
          break;
        end
        if (pready !== 1'b0) fail($sformatf("APB pready unknown during the access to %04h", request_addr));
        @(negedge pclk);
        waits++;
        if (waits > MAX_WAITS) begin
          fail($sformatf("APB access to %04h: no pready after %0d cycles", request_addr, waits));
          answer_aborted = 1;
          break;
        end
      end
      if (!answer_aborted && !request_other && waits == 0) fail($sformatf("APB access to %04h answered without a wait state", request_addr));
      @(negedge pclk);
      psel      = 1'b0;
      penable   = 1'b0;
      idle_from = $realtime;
      accesses++;
    end
    done = 1;
  end

endmodule
