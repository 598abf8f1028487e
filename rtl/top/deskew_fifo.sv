// Deskew FIFO of one fabric plane: a head register in front of flop storage.
module deskew_fifo #(
  parameter int WIDTH = 258,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             full
);

  // The head is a register so that the aligner decides on flop outputs. The storage
  // behind it holds the other DEPTH - 1 words.
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int PTR_W       = $clog2(STORE_DEPTH);
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 1);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0]                  write_ptr;
  logic [PTR_W-1:0]                  read_ptr;
  logic [COUNT_W-1:0]                store_count;
  logic                              store_empty;  // a flop, because it selects all WIDTH bits of the head
  logic                              head_free;
  logic                              accept;
  logic                              load_head;
  logic                              bypass;
  logic                              store_write;
  logic                              store_read;

  assign full        = head_valid & (store_count == COUNT_W'(STORE_DEPTH));
  assign head_free   = ~head_valid | pop;
  assign accept      = push & (~full | pop);
  assign load_head   = head_free & (~store_empty | accept);
  assign bypass      = head_free & store_empty & accept;
  assign store_write = accept & ~bypass;
  assign store_read  = head_free & ~store_empty;

  // STORAGE
  always_ff @(posedge clk) begin
    if (store_write & ~flush) begin
      entry[write_ptr] <= push_data;
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= store_empty ? push_data : entry[read_ptr];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      store_count <= '0;
      store_empty <= 1'b1;
      head_valid  <= 1'b0;
    end else begin
      if (store_write) begin
        write_ptr <= (write_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (store_read) begin
        read_ptr <= (read_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : read_ptr + PTR_W'(1);
      end
      if (store_write & ~store_read) begin
        store_count <= store_count + COUNT_W'(1);
        store_empty <= 1'b0;
      end else if (store_read & ~store_write) begin
        store_count <= store_count - COUNT_W'(1);
        store_empty <= (store_count == COUNT_W'(1));
      end
      if (head_free) begin
        head_valid <= ~store_empty | accept;
      end
    end
  end

endmodule
