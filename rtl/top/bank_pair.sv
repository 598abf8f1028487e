// Bank pair of one port: two word-interleaved banks, their write queues and the read return.
module bank_pair #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                clk,           // ungated trunk clock
  input  logic                gclk,          // gated pair clock
  input  logic                rst_n,

  // partition reads
  input  logic                rreq_valid,
  input  logic [8:0]          rreq_addr,
  output logic [255:0]        rdata,
  output logic                rdata_valid,

  // writes, one port per bank
  input  logic [1:0]          push_valid,
  input  logic [1:0][7:0]     push_row,
  input  logic [1:0][255:0]   push_data,
  input  logic [1:0]          push_first,
  input  logic [4:0]          push_offset,
  input  logic [1:0]          push_end,
  input  logic [1:0]          push_next,     // banks the writer pushes to in the next cycle

  output logic                clock_enable,
  output logic                room,          // neither queue is full
  output logic [1:0]          end_written
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // HUB REGISTER
  logic       hub_valid;
  logic [8:0] hub_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= rreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rreq_valid) begin
      hub_addr <= rreq_addr;
    end
  end

  // BANKS AND QUEUES
  logic [1:0]               read_now;
  logic [1:0]               bank_access;
  logic [1:0]               bank_write;
  logic [1:0][7:0]          queue_row;
  logic [1:0][7:0]          bank_row;
  logic [1:0][255:0]        bank_wdata;
  logic [1:0][255:0]        bank_rdata;
  logic [1:0][COUNT_W-1:0]  count;
  logic [1:0]               entry_write;

  assign read_now[0] = hub_valid && !hub_addr[0];
  assign read_now[1] = hub_valid &&  hub_addr[0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bank_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .gclk        (gclk),
      .rst_n       (rst_n),
      .push_valid  (push_valid[b]),
      .push_row    (push_row[b]),
      .push_data   (push_data[b]),
      .push_first  (push_first[b]),
      .push_offset (push_offset),
      .push_end    (push_end[b]),
      .read_now    (read_now[b]),
      .bank_access (bank_access[b]),
      .bank_write  (bank_write[b]),
      .bank_row    (queue_row[b]),
      .bank_wdata  (bank_wdata[b]),
      .bank_rdata  (bank_rdata[b]),
      .count       (count[b]),
      .entry_write (entry_write[b]),
      .end_written (end_written[b])
    );

    assign bank_row[b] = read_now[b] ? hub_addr[8:1] : queue_row[b];
  end

  sar_sram_256x256 u_bank0 (
    .clk   (gclk),
    .req   (bank_access[0]),
    .write (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sar_sram_256x256 u_bank1 (
    .clk   (gclk),
    .req   (bank_access[1]),
    .write (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // READ RETURN
  logic         bank_valid;
  logic         bank_select;
  logic         data_valid;
  logic [255:0] data_q;
  logic [255:0] repeater_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid  <= 1'b0;
      data_valid  <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      bank_valid  <= hub_valid;
      data_valid  <= bank_valid;
      rdata_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hub_valid) begin
      bank_select <= hub_addr[0];
    end
    if (bank_valid) begin
      data_q <= bank_select ? bank_rdata[1] : bank_rdata[0];
    end
    if (data_valid) begin
      repeater_q <= data_q;
    end
  end

  assign rdata = repeater_q;

  // PAIR CLOCK ENABLE
  // Open for the next cycle when a read is registered at the hub, when the writer pushes,
  // or while a queue holds a word (its write, boundary read and boundary capture).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= rreq_valid || (push_next != '0) || (push_valid != '0)
                      || (count[0] != '0) || (count[1] != '0);
    end
  end

  // ADMISSION
  assign room = (count[0] != COUNT_W'(QUEUE_DEPTH)) && (count[1] != COUNT_W'(QUEUE_DEPTH));

  // CHECKS
  read_latency: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (rdata_valid == $past(rreq_valid, 4)));

  gate_open_at_access: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (clock_enable || ((bank_access == '0) && (entry_write == '0))));

endmodule
