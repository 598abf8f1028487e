# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

# FABRIC SIDE (fab_clk)
# The partition side gets 40% of the period.
set fab_outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {slot_sync egress_sync wreq_* wdone_* rdata* cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set fabric_outputs [get_ports {cell_* wgnt_* rreq_* cfg_ack cfg_rdata[*] reset_done}]
set_input_delay {*}$fab_outside -max [expr {0.6 * $fab_period}] $fabric_inputs
set_input_delay {*}$fab_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fab_outside -max [expr {0.6 * $fab_period}] $fabric_outputs
set_output_delay {*}$fab_outside -min 0.0 $fabric_outputs

# DEMAPPER (rx_clk)
set rx_outside [at_mean_arrival rx_clk]
set demap_inputs [get_ports demap_*]
set_input_delay {*}$rx_outside -max [expr {0.6 * $line_period}] $demap_inputs
set_input_delay {*}$rx_outside -min 0.0 $demap_inputs

# MAPPER (tx_clk)
set tx_outside [at_mean_arrival tx_clk]
set map_outputs [get_ports map_*]
set_output_delay {*}$tx_outside -max [expr {0.6 * $line_period}] $map_outputs
set_output_delay {*}$tx_outside -min 0.0 $map_outputs

# RESETS
# Each reset pin is asserted asynchronously and released through a
# synchronizer of its own domain and of the FIFOs that span two domains. It is
# bounded by one fab_clk period from the pin, without a hold check.
set reset_pins [get_ports {fab_rst_n rx_rst_n tx_rst_n}]
set_input_delay -clock fab_clk 0.0 [get_ports fab_rst_n]
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]
set_input_delay -clock tx_clk 0.0 [get_ports tx_rst_n]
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
# Ingress words and their Gray write pointer reach fab_clk only through the
# FIFO and its synchronizers: bounded by one fab_clk period, no hold check.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks fab_clk]
# The Gray read pointer back into rx_clk, same reason
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks rx_clk]
# Egress words and their Gray write pointer into tx_clk, same reason
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks tx_clk]
# The Gray read pointer back into fab_clk, same reason
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks fab_clk]
