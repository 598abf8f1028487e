// Egress reader: turns released words into bank reads within the transmit FIFO space.
module egress_reader
  import sar_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // RELEASES
  input  logic                 release_valid,
  input  logic [CTX_W-1:0]     release_ctx,
  input  logic                 release_generation,
  input  logic [EG_ADDR_W:0]   release_start,   // 16-byte unit in the bank pair
  input  logic [3:0]           release_words,

  // SPACE READ OUT OF THE RING
  output logic                 freed_valid,
  output logic [CTX_W-1:0]     freed_ctx,
  output logic                 freed_generation,
  output logic [3:0]           freed_words,

  // BANK READ PINS
  output logic                 rreq_valid,
  output logic [EG_ADDR_W-1:0] rreq_addr,
  input  logic [255:0]         rdata,
  input  logic                 rdata_valid,

  // WORDS TO THE UNLOADER
  output logic [255:0]         word_data,
  output logic                 unit_valid,
  output logic [CTX_W-1:0]     unit_ctx,
  output logic                 unit_half,

  // TRANSMIT FIFO SPACE
  input  logic                 fifo_flush,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_freed
);

  localparam int UNIT_W  = EG_ADDR_W + 1;
  localparam int PTR_W   = $clog2(FIFO_DEPTH) + 1;
  localparam int ENTRY_W = CTX_W + 1 + UNIT_W + 4;
  // request register to data register, plus the cycle into the request register
  localparam int LINE    = READ_LATENCY + 1;
  // The backlog of releases that the mapper has not yet taken waits here
  localparam int QUEUE_DEPTH = 32;

  // RELEASE QUEUE
  logic                 queue_empty;
  logic                 queue_pop;
  logic [CTX_W-1:0]     head_ctx;
  logic                 head_generation;
  logic [UNIT_W-1:0]    head_start;
  logic [3:0]           head_words;

  egress_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_release_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (release_valid),
    .push_data ({release_ctx, release_generation, release_start, release_words}),
    .pop       (queue_pop),
    .head      ({head_ctx, head_generation, head_start, head_words}),
    .empty     (queue_empty)
  );

  // CREDITS
  // Every word walked takes one FIFO entry until the transmit side has shown it.
  logic [PTR_W-1:0]     issued;
  logic [PTR_W-1:0]     used;
  logic                 room;

  assign used = issued - fifo_freed;
  assign room = used < PTR_W'(FIFO_DEPTH);

  // WALK
  logic                 walk_active;
  logic                 walk_first;
  logic [CTX_W-1:0]     walk_ctx;
  logic                 walk_generation;
  logic [UNIT_W-1:0]    walk_unit;
  logic [3:0]           walk_left;
  logic [3:0]           walk_words;
  logic                 step;
  logic                 last;
  logic                 reads;
  logic                 same_bank;
  logic                 read_now;

  // A read of the bank read in the cycle before waits one cycle, so that the top's
  // per-bank write queues can drain. Bank is bit 0 of the bank word address.
  assign reads     = walk_first || !walk_unit[0];
  assign same_bank = rreq_valid && (rreq_addr[0] == walk_unit[1]);
  assign step      = walk_active && (fifo_flush || room) && !(reads && same_bank);
  assign last      = walk_left == 4'd1;
  assign queue_pop = !queue_empty && (!walk_active || (step && last));
  assign read_now  = step && reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_left   <= '0;
      issued      <= '0;
    end else begin
      if (queue_pop) begin
        walk_active <= 1'b1;
        walk_left   <= head_words;
      end else if (step) begin
        walk_active <= !last;
        walk_left   <= walk_left - 1'b1;
      end
      if (fifo_flush) begin
        issued <= '0;
      end else if (step) begin
        issued <= issued + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      walk_first      <= 1'b1;
      walk_ctx        <= head_ctx;
      walk_generation <= head_generation;
      walk_unit       <= head_start;
      walk_words      <= head_words;
    end else if (step) begin
      walk_first <= 1'b0;
      walk_unit  <= walk_unit + 1'b1;
    end
  end

  // FREED SPACE
  // The ring space of a release returns once all its words have been requested.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= step && last;
    end
  end

  always_ff @(posedge clk) begin
    freed_generation <= walk_generation;
    freed_words      <= walk_words;
  end

  // READ REQUEST PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid <= 1'b0;
    end else begin
      rreq_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    rreq_addr <= walk_unit[UNIT_W-1:1];
  end

  // READ DATA PINS
  logic data_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_loaded <= 1'b0;
    end else begin
      data_loaded <= rdata_valid;
    end
  end

  logic data_clk;

  sar_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (rdata_valid),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= rdata;
  end

  // WORD LINE
  // A word walked in cycle t meets its bank word in the data register in cycle t + 6.
  // The second half of a bank word follows one cycle later, before the next read lands.
  logic [LINE-1:0]   line_valid;
  logic [LINE-1:0][CTX_W-1:0] line_ctx;
  logic [LINE-1:0]   line_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= fifo_flush ? '0 : {line_valid[LINE-2:0], step};
    end
  end

  always_ff @(posedge clk) begin
    line_ctx[0] <= walk_ctx;
    line_half   <= {line_half[LINE-2:0], walk_unit[0]};
    for (int s = 1; s < LINE; s++) begin
      line_ctx[s] <= line_ctx[s-1];
    end
  end

  assign unit_valid = line_valid[LINE-1];
  assign unit_ctx   = line_ctx[LINE-1];
  assign unit_half  = line_half[LINE-1];

  // Freed space leaves with the first stage of the line, which holds the walked context
  assign freed_ctx  = line_ctx[0];

  // CHECKS
  read_latency: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, READ_LATENCY) !== 1'b1) || (data_loaded == $past(rreq_valid, READ_LATENCY)));
  fifo_bound: assert property (@(posedge clk)
    (rst_n !== 1'b1) || fifo_flush || (used <= PTR_W'(FIFO_DEPTH)));
  banks_alternate: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !rreq_valid || !$past(rreq_valid) || (rreq_addr[0] != $past(rreq_addr[0])));

endmodule
