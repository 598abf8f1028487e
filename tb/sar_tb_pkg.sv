package sar_tb_pkg;

  // SIZES
  localparam int NPORT        = 4;
  localparam int NCTX         = 128;    // context number space of the buses
  localparam int ROUND_SLOTS  = 90;
  localparam int ROUND_CYCLES = 720;
  localparam int MARKER_SLOT  = 89;
  localparam int CAL_ENTRIES  = 96;
  localparam int MIN_COUNT    = 104;
  localparam int MAX_COUNT    = 112;
  localparam int START_FILL   = 120;
  localparam int PAYLOAD_MAX  = 112;

  localparam int TYPE_IDLE    = 0;
  localparam int TYPE_DATA    = 1;
  localparam int TYPE_MARKER  = 2;

  // Line rates
  localparam real TS_GBPS     = 1.30171;
  localparam real ODU0_GBPS   = 1.24416;
  localparam real RX_PERIOD   = 1.1448;

  // TOP REGISTERS
  localparam logic [15:0] REG_SAR_ID          = 16'h0000;
  localparam logic [15:0] REG_PORT_ENABLE     = 16'h0004;
  localparam logic [15:0] REG_PORT_READY      = 16'h0008;
  localparam logic [15:0] REG_INSTANCE        = 16'h000C;
  localparam logic [15:0] REG_EGRESS_OFFSET   = 16'h0010;
  localparam logic [15:0] REG_ALIGN_STATUS    = 16'h0014;
  localparam logic [15:0] REG_MARKER_MISS     = 16'h0018;
  localparam logic [15:0] REG_ALIGN_LOSS      = 16'h001C;
  localparam logic [15:0] REG_HEADER_ERR      = 16'h0020;
  localparam logic [15:0] REG_CELL_FILTERED   = 16'h0024;
  localparam logic [15:0] REG_CONGESTION_DROP = 16'h0028;
  localparam logic [15:0] REG_CELLS_RX        = 16'h002C;
  localparam logic [15:0] REG_CELLS_TX        = 16'h0030;
  localparam logic [15:0] REG_RX_FILTER       = 16'h0034;
  localparam logic [31:0] SAR_ID_VALUE        = 32'h5A52_0001;

  // PARTITION WORD ADDRESSES
  localparam int W_IN_CTX      = 'h000;
  localparam int W_IN_CAL_CTRL = 'h0F0;
  localparam int W_EG_CAL_CTRL = 'h0F4;
  localparam int W_IN_CAL0     = 'h100;
  localparam int W_IN_CAL1     = 'h180;
  localparam int W_EG_CTX      = 'h200;
  localparam int W_EG_STAT     = 'h280;
  localparam int W_EG_CAL0     = 'h300;
  localparam int W_EG_CAL1     = 'h380;

  // Partition counters, in word order from 0x060
  typedef enum int {
    C_IN_WORDS, C_IN_DROP_UNPROV, C_IN_DROP_RX, C_IN_DROP_RING, C_IN_DISCARD_WAIT,
    C_IN_UNDERRUN, C_CELLS_SENT, C_EG_ACCEPT, C_EG_DROP_SPACE, C_EG_DROP_DISABLED,
    C_EG_SEQ_GAP, C_EG_WORDS_OUT, C_EG_UNDERRUN, C_NUM
  } port_counter_e;
  localparam int W_COUNTERS = 'h060;

  // Top counters, in address order from 0x18
  typedef enum int {
    T_MARKER_MISS, T_ALIGN_LOSS, T_HEADER_ERR, T_CELL_FILTERED, T_CONGESTION_DROP,
    T_CELLS_RX, T_CELLS_TX, T_NUM
  } top_counter_e;

  function automatic string port_counter_name(int i);
    case (i)
      C_IN_WORDS:         return "IN_WORDS";
      C_IN_DROP_UNPROV:   return "IN_DROP_UNPROV";
      C_IN_DROP_RX:       return "IN_DROP_RX";
      C_IN_DROP_RING:     return "IN_DROP_RING";
      C_IN_DISCARD_WAIT:  return "IN_DISCARD_WAIT";
      C_IN_UNDERRUN:      return "IN_UNDERRUN";
      C_CELLS_SENT:       return "CELLS_SENT";
      C_EG_ACCEPT:        return "EG_ACCEPT";
      C_EG_DROP_SPACE:    return "EG_DROP_SPACE";
      C_EG_DROP_DISABLED: return "EG_DROP_DISABLED";
      C_EG_SEQ_GAP:       return "EG_SEQ_GAP";
      C_EG_WORDS_OUT:     return "EG_WORDS_OUT";
      C_EG_UNDERRUN:      return "EG_UNDERRUN";
      default:            return "?";
    endcase
  endfunction

  function automatic string top_counter_name(int i);
    case (i)
      T_MARKER_MISS:     return "MARKER_MISS";
      T_ALIGN_LOSS:      return "ALIGN_LOSS";
      T_HEADER_ERR:      return "HEADER_ERR";
      T_CELL_FILTERED:   return "CELL_FILTERED";
      T_CONGESTION_DROP: return "CONGESTION_DROP";
      T_CELLS_RX:        return "CELLS_RX";
      T_CELLS_TX:        return "CELLS_TX";
      default:           return "?";
    endcase
  endfunction

  function automatic logic [15:0] port_addr(int port, int word);
    return 16'((port + 1) * 'h1000 + word * 4);
  endfunction

  // CELL FORMAT
  // A cell is held as 1024 bits with byte 0 in bits [1023:1016].
  typedef logic [1023:0] cell_bits_t;
  typedef logic [895:0]  payload_bits_t;  // 112 payload bytes, byte 0 on top

  typedef struct {
    int kind;
    int dport;
    int dctx;
    int seq;
    int count;
    int frame;
  } header_t;

  function automatic logic [7:0] cell_byte(cell_bits_t bits, int i);
    return bits[1023 - 8 * i -: 8];
  endfunction

  function automatic cell_bits_t set_cell_byte(cell_bits_t bits, int i, logic [7:0] value);
    bits[1023 - 8 * i -: 8] = value;
    return bits;
  endfunction

  function automatic logic [7:0] bip8(cell_bits_t bits);
    logic [7:0] x = 8'h00;
    for (int i = 0; i < 15; i++) x ^= cell_byte(bits, i);
    return x;
  endfunction

  function automatic cell_bits_t fix_bip8(cell_bits_t bits);
    return set_cell_byte(bits, 15, bip8(bits));
  endfunction

  function automatic header_t decode_header(cell_bits_t bits);
    header_t h;
    h.kind  = int'(cell_byte(bits, 0) >> 6);
    h.dport = int'(cell_byte(bits, 0) & 8'h0F);
    h.dctx  = int'(cell_byte(bits, 1) & 8'h7F);
    h.seq   = int'({cell_byte(bits, 2), cell_byte(bits, 3)});
    h.count = int'(cell_byte(bits, 4));
    h.frame = int'(cell_byte(bits, 7));
    return h;
  endfunction

  // Egress header check: a cell that fails it is dropped and counted in HEADER_ERR
  function automatic bit header_accepted(cell_bits_t bits);
    header_t h = decode_header(bits);
    if (bip8(bits) != cell_byte(bits, 15)) return 0;
    if (h.kind == 3) return 0;
    if (h.kind == TYPE_DATA && (h.count < MIN_COUNT || h.count > MAX_COUNT)) return 0;
    return 1;
  endfunction

  // Transmit-side check of every field: returns "" or the first fault
  function automatic string header_fault(cell_bits_t bits);
    header_t h = decode_header(bits);
    if (^bits === 1'bx) return "unknown bits in cell";
    if (bip8(bits) != cell_byte(bits, 15)) return $sformatf("BIP-8 %02h, expected %02h", cell_byte(bits, 15), bip8(bits));
    if (h.kind == 3) return "type 3";
    if ((cell_byte(bits, 0) & 8'h30) != 0) return "byte 0 bits [5:4] not 0";
    if ((cell_byte(bits, 1) & 8'h80) != 0) return "byte 1 bit 7 not 0";
    for (int i = 5; i < 15; i++)
      if (i != 7 && cell_byte(bits, i) != 0) return $sformatf("header byte %0d not 0", i);
    if (h.kind == TYPE_DATA) begin
      if (h.count < MIN_COUNT || h.count > MAX_COUNT) return $sformatf("data count %0d", h.count);
      if (h.frame != 0) return "frame number in a data cell";
      for (int i = 16 + h.count; i < 128; i++)
        if (cell_byte(bits, i) != 0) return $sformatf("invalid payload byte %0d not 0", i);
    end else begin
      if (h.count != 0) return $sformatf("count %0d in a cell of type %0d", h.count, h.kind);
      if (h.kind == TYPE_IDLE && h.frame != 0) return "frame number in an idle cell";
      if (cell_byte(bits, 0) != 8'(h.kind << 6) || cell_byte(bits, 1) != 0 ||
          cell_byte(bits, 2) != 0 || cell_byte(bits, 3) != 0)
        return "unused header field not 0";
      for (int i = 16; i < 128; i++)
        if (cell_byte(bits, i) != 0) return $sformatf("payload byte %0d of a type %0d cell not 0", i, h.kind);
    end
    return "";
  endfunction

  function automatic payload_bits_t cell_payload(cell_bits_t bits);
    return bits[895:0];
  endfunction

  function automatic logic [7:0] payload_byte(payload_bits_t payload, int i);
    return payload[895 - 8 * i -: 8];
  endfunction

  // CLIENT STREAMS
  // Word n of the stream of context (port, ctx) is a hash of both, so that
  // any 16 bytes name their stream and position.
  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] stream_word(int port, int ctx, int n);
    logic [127:0] w;
    for (int i = 0; i < 4; i++)
      w[127 - 32 * i -: 32] = mix32({port[1:0], ctx[6:0], n[20:0], i[1:0]} ^ 32'h9E37_79B9);
    return w;
  endfunction

  function automatic logic [7:0] stream_byte(int port, int ctx, int offset);
    logic [127:0] w = stream_word(port, ctx, offset / 16);
    return w[127 - 8 * (offset % 16) -: 8];
  endfunction

  // INGRESS COUNT RULE
  // Cell size for a visit: 0 for no cell. underrun is set for a running
  // context that has too little.
  function automatic int visit_count(bit waiting, int fill, output bit underrun);
    underrun = 0;
    if (waiting) begin
      if (fill >= START_FILL) return (fill - 16 < MAX_COUNT) ? fill - 16 : MAX_COUNT;
      return 0;
    end
    if (fill < MIN_COUNT) begin
      underrun = 1;
      return 0;
    end
    if (fill - 16 < MIN_COUNT) return MIN_COUNT;
    if (fill - 16 > MAX_COUNT) return MAX_COUNT;
    return fill - 16;
  endfunction

  // EGRESS PACER
  typedef struct {
    int  held;      // committed bytes not yet released (A)
    int  e1;
    int  e2;
    bit  started;
    int  underruns;
    int  committed; // cells of the context counted so far
  } pacer_t;

  function automatic int clamp_int(int v, int lo, int hi);
    return (v < lo) ? lo : (v > hi) ? hi : v;
  endfunction

  // One visit: returns the released bytes and updates the state.
  // The modulator states stay 0 until the start.
  function automatic int pacer_visit(inout pacer_t s, input int ring_bytes);
    int target = (ring_bytes - 112) / 2;
    int m = (s.held < 192) ? s.held : 192;
    int v;
    int y;
    int floor_y;
    if (!s.started && s.held >= target + 64) s.started = 1;
    if (!s.started) return 0;
    v = (s.held - target) + 2 * s.e1 - s.e2;
    y = 16 * (clamp_int(v, 0, m) / 16);
    floor_y = 16 * (clamp_int(s.held - target - 8 + 15, 0, m) / 16);
    if (floor_y > y) y = floor_y;
    if (s.held < 16) s.underruns++;
    s.e2 = s.e1;
    s.e1 = clamp_int(v - y, -32, 31);
    s.held -= y;
    return y;
  endfunction

  // CLIENT RATES
  // Words of 16 bytes per ns for a client of the given rate and offset
  function automatic real words_per_ns(real gbps, real ppm);
    return gbps * (1.0 + ppm * 1.0e-6) / 128.0;
  endfunction

endpackage
