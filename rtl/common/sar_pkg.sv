// Shared sizes and field layouts of the segmentation and reassembly block.
package sar_pkg;

  // CONTEXTS AND CALENDAR
  localparam int N_CTX        = 64;   // tributary contexts per port, set by the first synthesis
  localparam int CTX_W        = 7;
  localparam int N_TS         = 80;   // tributary slots per port
  localparam int TS_W         = 7;
  localparam int ROUND_SLOTS  = 90;   // calendar slots per round
  localparam int SLOT_W       = 7;
  localparam int SLOT_CYCLES  = 8;    // fab_clk cycles per slot
  localparam int MARKER_SLOT  = 89;   // reserved in every calendar
  localparam int CAL_ENTRIES  = 96;   // entries per calendar page

  // CELL FORMAT
  localparam int CELL_BYTES   = 128;
  localparam int HDR_BYTES    = 16;
  localparam int MIN_COUNT    = 104;
  localparam int MAX_COUNT    = 112;
  localparam int START_FILL   = 120;  // bytes before a context starts
  localparam int COUNT_W      = 7;
  localparam int SEQ_W        = 16;
  localparam int PORT_W       = 4;    // switch-wide port number

  localparam logic [1:0] TYPE_IDLE   = 2'd0;
  localparam logic [1:0] TYPE_DATA   = 2'd1;
  localparam logic [1:0] TYPE_MARKER = 2'd2;

  // INGRESS RING
  localparam int RING_WORDS_PER_TS = 9;   // 16-byte words
  localparam int WAIT_WORDS_PER_TS = 8;   // kept while a context waits to start
  localparam int BUF_ADDR_W        = 8;   // 256 words in each of three SRAMs

  // EGRESS RING
  localparam int EG_WORDS_PER_TS   = 6;   // 32-byte bank words
  localparam int EG_ADDR_W         = 9;   // 512 words in a bank pair
  localparam int EG_PTR_W          = 14;  // byte offset within a ring

  // LATENCIES AT THE PARTITION PINS
  localparam int GRANT_LATENCY     = 4;   // wreq_valid to wgnt_valid
  localparam int READ_LATENCY      = 5;   // request register to data register

endpackage
