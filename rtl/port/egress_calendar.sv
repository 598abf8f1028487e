// Egress calendar: round timing and page control, one entry fetch per slot.
module egress_calendar
  import sar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              egress_sync,

  // TABLE BUS
  input  logic              tbl_write,
  input  logic              tbl_read,
  input  logic [9:0]        tbl_addr,
  input  logic              tbl_wdata_page,   // EG_CAL_CTRL bit 0
  output logic [31:0]       tbl_rdata,

  // ENTRY FETCH
  output logic              fetch_valid,
  output logic              fetch_page,
  output logic [SLOT_W-1:0] fetch_slot
);

  localparam logic [9:0] ADDR_CTRL = 10'h0F4;

  // PAGE CONTROL
  logic active_page;
  logic next_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_page <= 1'b0;
    end else if (tbl_write && tbl_addr == ADDR_CTRL) begin
      next_page <= tbl_wdata_page;
    end
  end

  // ROUND TIMING
  // The round runs on by itself and restarts at every egress_sync.
  logic                           sync_pin;
  logic [$clog2(SLOT_CYCLES)-1:0] phase;
  logic [SLOT_W-1:0]              slot;
  logic                           round_end;

  assign round_end = (slot == SLOT_W'(ROUND_SLOTS - 1)) && (phase == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_pin    <= 1'b0;
      phase       <= '0;
      slot        <= '0;
      active_page <= 1'b0;
    end else begin
      sync_pin <= egress_sync;
      if (sync_pin || round_end) begin
        phase       <= '0;
        slot        <= '0;
        active_page <= next_page;
      end else begin
        phase <= phase + 1'b1;
        if (phase == '1) begin
          slot <= slot + 1'b1;
        end
      end
    end
  end

  // ENTRY FETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= phase == '0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_page <= active_page;
    fetch_slot <= slot;
  end

  // CONTROL READ
  logic read_delayed;
  logic read_active;
  logic read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      read_active  <= 1'b0;
      read_next    <= 1'b0;
    end else begin
      read_delayed <= tbl_read;
      read_active  <= read_delayed && tbl_addr == ADDR_CTRL && active_page;
      read_next    <= read_delayed && tbl_addr == ADDR_CTRL && next_page;
    end
  end

  assign tbl_rdata = {23'b0, read_active, 7'b0, read_next};

endmodule
