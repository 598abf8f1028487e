// Enables and disables one partition: its fab reset, its feed clock gate and its ready flag.
module port_sequencer (
  input  logic clk,            // ungated fab_clk trunk
  input  logic rst_n,
  input  logic port_enable,    // PORT_ENABLE bit, pclk register
  input  logic reset_done,     // from the partition
  input  logic slot_end,       // last cycle of the port's slot period
  output logic gate_enable,
  output logic port_rst_n,
  output logic ready
);

  localparam int HOLD_CYCLES = 16;

  typedef enum logic [1:0] {
    DISABLED,
    RESETTING,
    RUNNING
  } state_t;

  logic       enable_sync;
  state_t     state;
  logic [3:0] hold_count;
  logic       stop;

  // ENABLE SYNCHRONIZER
  sar_sync u_enable_sync (
    .clk (clk),
    .d   (port_enable),
    .q   (enable_sync)
  );

  // SEQUENCE
  // A disable takes effect at the end of the port's slot period, so the reset and the
  // fall of ready never cut a cell. The gate stays open in reset, so a partition caught
  // running by a fab reset still sees clock edges while its own reset is asserted.
  assign stop = ~enable_sync & slot_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= RESETTING;
      hold_count  <= '0;
      gate_enable <= 1'b1;
      port_rst_n  <= 1'b0;
      ready       <= 1'b0;
    end else begin
      case (state)
        DISABLED: begin
          if (enable_sync) begin
            state       <= RESETTING;
            hold_count  <= '0;
            gate_enable <= 1'b1;
          end
        end
        RESETTING: begin
          hold_count <= hold_count + 4'd1;
          if (hold_count == 4'(HOLD_CYCLES - 1)) begin
            if (enable_sync) begin
              state      <= RUNNING;
              port_rst_n <= 1'b1;
            end else begin
              state       <= DISABLED;
              gate_enable <= 1'b0;
            end
          end
        end
        default: begin
          if (stop) begin
            state      <= RESETTING;
            hold_count <= '0;
            port_rst_n <= 1'b0;
          end
        end
      endcase
      ready <= (state == RUNNING) & ~stop & reset_done;
    end
  end

endmodule
