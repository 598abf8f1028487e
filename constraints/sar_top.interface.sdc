# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and give no credit for hold.
source /opt/signoff/sdc.tcl

# FABRIC PLANES (fab_clk)
set fab_outside [at_mean_arrival fab_clk]
set plane_inputs [get_ports plane*_rx_*]
set plane_outputs [get_ports plane*_tx_*]
set_input_delay {*}$fab_outside -max 470.0 $plane_inputs
set_input_delay {*}$fab_outside -min 0.0 $plane_inputs
set_output_delay {*}$fab_outside -max 470.0 $plane_outputs
set_output_delay {*}$fab_outside -min 0.0 $plane_outputs

# DEMAPPERS AND MAPPERS (rx_clkN, tx_clkN)
foreach port {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$port]
  set demap_inputs [get_ports demap${port}_*]
  set_input_delay {*}$rx_outside -max 400.0 $demap_inputs
  set_input_delay {*}$rx_outside -min 0.0 $demap_inputs

  set tx_outside [at_mean_arrival tx_clk$port]
  set map_outputs [get_ports map${port}_*]
  set_output_delay {*}$tx_outside -max 400.0 $map_outputs
  set_output_delay {*}$tx_outside -min 0.0 $map_outputs
}

# APB (pclk)
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Each reset pin is asserted asynchronously and released through a
# synchronizer of its own domain, here or in the partitions. It is bounded by
# one fab_clk period from the pin, without a hold check.
set reset_pins [get_ports {fab_rst_n prst_n rx_rst*_n tx_rst*_n}]
set_input_delay -clock fab_clk 0.0 [get_ports fab_rst_n]
set_input_delay -clock pclk 0.0 [get_ports prst_n]
foreach port {0 1 2 3} {
  set_input_delay -clock rx_clk$port 0.0 [get_ports rx_rst${port}_n]
  set_input_delay -clock tx_clk$port 0.0 [get_ports tx_rst${port}_n]
}
# Reset pins: one fab_clk period from the pin, no hold check
set_max_delay $fab_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
# A reset's assertion reaches the registers of its domain through the clear
# of the domain's reset synchronizer, at any time, and every register then
# stays in reset for at least two edges, so that arc is not timed. The release
# is timed through the synchronizer's stages. The synchronizers' flops are the
# only cells with an asynchronous clear.
set_disable_timing -from RESETN -to QN [get_cells -hierarchical -filter "ref_name =~ DFFASRHQNx1_ASAP7_75t_*"]

# CROSSINGS
# Configuration accesses cross from pclk to fab_clk by a request and
# acknowledge handshake with held data, and the port enables through
# synchronizers: bounded by one fab_clk period, no hold check.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fab_clk]
# The acknowledge and read data back into pclk, same reason
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pclk]
# Each partition's fab reset pin also clears reset synchronizers of its line
# clocks inside the partition, which release it in their own domain: bounded
# by one fab_clk period, no hold check.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks {rx_clk* tx_clk*}]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks {rx_clk* tx_clk*}]
