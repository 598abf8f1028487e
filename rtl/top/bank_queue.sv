// Write queue of one bank: holds writes that lose the bank to reads, merges boundary words.
module bank_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,          // ungated trunk clock
  input  logic         gclk,         // gated pair clock
  input  logic         rst_n,

  // push from the bank writer
  input  logic         push_valid,
  input  logic [7:0]   push_row,
  input  logic [255:0] push_data,
  input  logic         push_first,   // first word of a cell that starts inside the word
  input  logic [4:0]   push_offset,
  input  logic         push_end,     // last word of its cell in this bank

  // bank access
  input  logic         read_now,     // the partition reads this bank in this cycle
  output logic         bank_access,
  output logic         bank_write,
  output logic [7:0]   bank_row,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic         entry_write,  // some entry flop is written in this cycle
  output logic         end_written
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ENTRIES
  logic [DEPTH-1:0]        valid;
  logic [255:0]            data   [DEPTH];
  logic [7:0]              row    [DEPTH];
  logic [DEPTH-1:0]        first;
  logic [4:0]              offset [DEPTH];
  logic [DEPTH-1:0]        last_word;

  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;

  // HEAD OF QUEUE
  // A first word that still needs its boundary reads the bank at the head, after every
  // older write. The boundary is taken straight from the bank output in the cycle after
  // its read, and from a register when a partition read took the bank in that cycle.
  logic         head_valid;
  logic         head_needs_read;
  logic         boundary_read;
  logic         head_write;
  logic         boundary_done;    // boundary word of the head has been read
  logic         boundary_fresh;   // bank output holds that word now
  logic [255:0] boundary_q;
  logic [255:0] boundary;
  logic [255:0] merged;

  assign head_valid      = valid[head];
  assign head_needs_read = head_valid && first[head] && !boundary_done;
  assign boundary_read   = !read_now && head_needs_read;
  assign head_write      = !read_now && head_valid && !head_needs_read;

  assign boundary = boundary_fresh ? bank_rdata : boundary_q;

  always_comb begin
    merged = data[head];
    for (int b = 0; b < 32; b++) begin
      if (first[head] && (b < offset[head])) begin
        merged[255-8*b -: 8] = boundary[255-8*b -: 8];
      end
    end
  end

  assign bank_access = read_now || boundary_read || head_write;
  assign bank_write  = head_write;
  assign bank_row    = row[head];
  assign bank_wdata  = merged;
  assign end_written = head_write && last_word[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_done  <= 1'b0;
      boundary_fresh <= 1'b0;
    end else begin
      boundary_fresh <= boundary_read;
      if (head_write) begin
        boundary_done <= 1'b0;
      end else if (boundary_read) begin
        boundary_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (boundary_fresh) begin
      boundary_q <= bank_rdata;
    end
  end

  // PUSH AND COALESCE
  // A first word whose boundary word is still queued is merged into that entry, so the
  // boundary needs no bank read. The entry written to the bank in this cycle is left out.
  // Every push is written into the free tail entry, which stays free when the push merges.
  // This keeps the merge decision off the tail's write enables.
  logic [DEPTH-1:0] written;      // entry goes to the bank in this cycle
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] fill;
  logic [31:0]      upper;        // bytes at and above the push offset
  logic             coalesce;
  logic             allocate;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      written[e] = (PTR_W'(e) == head) && !read_now && !(first[e] && !boundary_done);
      live[e]    = valid[e] && !written[e];
      match[e]   = live[e] && (row[e] == push_row);
      fill[e]    = push_valid && (PTR_W'(e) == tail) && !live[e];
    end
    for (int b = 0; b < 32; b++) begin
      upper[b] = 5'(b) >= push_offset;
    end
  end

  assign coalesce    = push_valid && push_first && (match != '0);
  assign allocate    = push_valid && !coalesce;
  assign entry_write = push_valid || boundary_fresh;

  always_ff @(posedge gclk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (fill[e]) begin
        row[e]       <= push_row;
        first[e]     <= push_first;
        offset[e]    <= push_offset;
        last_word[e] <= push_end;
      end
      for (int b = 0; b < 32; b++) begin
        if (fill[e] || (push_valid && push_first && match[e] && upper[b])) begin
          data[e][255-8*b -: 8] <= push_data[255-8*b -: 8];
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate && (PTR_W'(e) == tail)) begin
          valid[e] <= 1'b1;
        end else if (head_write && (PTR_W'(e) == head)) begin
          valid[e] <= 1'b0;
        end
      end
      if (allocate) begin
        tail <= (tail == PTR_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (head_write) begin
        head <= (head == PTR_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_W'(allocate) - COUNT_W'(head_write);
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk)
    (rst_n !== 1'b1) || ($past(rst_n, 4) !== 1'b1) || (!allocate || head_write || (count < COUNT_W'(DEPTH))));

endmodule
