// Small synchronous first-in first-out queue of flops.
module egress_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_W:0]   write_ptr;
  logic [INDEX_W:0]   read_ptr;
  logic               full;

  // STATUS
  assign empty = write_ptr == read_ptr;
  assign full  = (write_ptr[INDEX_W] != read_ptr[INDEX_W]) &&
                 (write_ptr[INDEX_W-1:0] == read_ptr[INDEX_W-1:0]);
  assign head  = entry[read_ptr[INDEX_W-1:0]];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // STORAGE
  // Each entry has its own clock gate and takes the common push data.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_row;

    sar_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && !full && write_ptr[INDEX_W-1:0] == INDEX_W'(e)),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= push_data;
    end

    assign entry[e] = entry_row;
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) (rst_n !== 1'b1) || !push || !full);

endmodule
