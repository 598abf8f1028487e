// APB slave of the block with the top registers that live in pclk.
module apb_regs (
  input  logic        clk,             // pclk
  input  logic        rst_n,
  input  logic [15:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic [3:0]  port_enable,
  output logic [1:0]  instance_id,
  output logic [9:0]  egress_offset,
  output logic [3:0]  rx_filter,
  input  logic [3:0]  port_ready,      // already in pclk

  output logic        bridge_request,
  output logic [15:2] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        bridge_down
);

  localparam logic [31:0] SAR_ID = 32'h5A52_0001;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    BRIDGE,
    RESPOND
  } state_t;

  state_t      state;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic        port_window;
  logic [1:0]  port_index;
  logic        top_window;
  logic [9:0]  top_word;
  logic        fab_register;
  logic [31:0] local_rdata;

  // DECODE
  assign port_window  = (addr[15:12] >= 4'd1) && (addr[15:12] <= 4'd4);
  assign port_index   = 2'(addr[13:12] - 2'd1);
  assign top_window   = addr[15:12] == 4'd0;
  assign top_word     = addr[11:2];
  assign fab_register = top_window && (top_word >= 10'd5) && (top_word <= 10'd12);

  always_comb begin
    local_rdata = '0;
    if (top_window) begin
      case (top_word)
        10'd0:   local_rdata = SAR_ID;
        10'd1:   local_rdata = {28'd0, port_enable};
        10'd2:   local_rdata = {28'd0, port_ready};
        10'd3:   local_rdata = {30'd0, instance_id};
        10'd4:   local_rdata = {22'd0, egress_offset};
        10'd13:  local_rdata = {28'd0, rx_filter};
        default: local_rdata = '0;
      endcase
    end
  end

  assign bridge_request = (state == DECODE) & (port_window | fab_register) & ~bridge_down &
                          (~port_window | port_ready[port_index]);
  assign bridge_addr    = addr;
  assign bridge_write   = write;
  assign bridge_wdata   = wdata;

  // ACCESS
  // Every access takes at least one wait state: DECODE is the first access cycle.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      addr  <= paddr[15:2];
      write <= pwrite;
      wdata <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      prdata        <= '0;
      port_enable   <= 4'h0;
      instance_id   <= 2'd0;
      egress_offset <= 10'd32;
      rx_filter     <= 4'hF;
    end else begin
      case (state)
        IDLE: begin
          if (psel & ~penable) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (port_window | fab_register) begin
            if (bridge_request) begin
              state <= BRIDGE;
            end else begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= '0;
            end
          end else begin
            state   <= RESPOND;
            pready  <= 1'b1;
            pslverr <= 1'b0;
            prdata  <= write ? 32'd0 : local_rdata;
            if (write && top_window) begin
              case (top_word)
                10'd1:   port_enable   <= wdata[3:0];
                10'd3:   instance_id   <= wdata[1:0];
                10'd4:   egress_offset <= wdata[9:0];
                10'd13:  rx_filter     <= wdata[3:0];
                default: ;
              endcase
            end
          end
        end
        BRIDGE: begin
          // A fab reset during the access ends it here, once, with an error.
          if (bridge_down) begin
            state   <= RESPOND;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
          end else if (bridge_done) begin
            state   <= RESPOND;
            pready  <= 1'b1;
            pslverr <= bridge_error;
            prdata  <= (write | bridge_error) ? 32'd0 : bridge_rdata;
          end
        end
        default: begin
          state   <= IDLE;
          pready  <= 1'b0;
          pslverr <= 1'b0;
        end
      endcase
    end
  end

endmodule
