# CLOCKS
set fab_period 941.0
set line_period 1144.8
set apb_period 10000.0

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period $line_period [get_ports rx_clk$port]
  create_clock -name tx_clk$port -period $line_period [get_ports tx_clk$port]
}
create_clock -name pclk -period $apb_period [get_ports pclk]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup 28.3 [get_clocks fab_clk]
set_clock_uncertainty -setup 34.4 [get_clocks {rx_clk* tx_clk*}]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Test mode opens every clock gate and bypasses the reset synchronizers, so it
# is held off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# RESET RELEASE GATES
# With test_mode low, the arc from a reset synchronizer's input through its
# release gate carries only the assertion, which may reach the registers at
# any time: the input rises while the synchronizer's flops are still clear,
# and the output then stays low for at least two rising edges, so every
# register is reset whatever the arrival. The reset synchronizer bench asserts
# both. The release is timed from the second flop. In shift the gate passes
# the pin and stays timed.
set_disable_timing -from A -to Y [get_cells -hierarchical *u_release_gate]

# SCAN PORTS
# Scan pins are static in functional operation and reach flops of every
# clock. Each scan input is timed from the start of every clock's period, as
# in shift, so that hold repair in this mode pads the chain heads for shift
# too. The scan enable is timed from fab_clk alone: the bound below replaces
# the clocks' relation on every path from it, and an input delay for each of
# the ten clocks gave every scan flop's enable pin ten clocks' arrivals,
# which doubled the time of each search from a port in a timing session.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock fab_clk 0.0 [get_ports scan_en]
foreach clock [all_clocks] {
  set_input_delay -clock $clock -add_delay 0.0 [get_ports {scan_in[*]}]
}
# They only change in test, where every clock runs at 10 ns, so they keep a
# bound of half that period. The scan enable has no hold check because
# nothing captures it in this mode.
set_max_delay 5000.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from [get_ports scan_en]
# The scan inputs keep their hold check: in shift the clock reaches each
# chain's first flop well after the pin changes, and the flow repairs hold
# in this mode only.

# The chain outputs keep the same bound, and no hold check because nothing
# captures them in this mode.
set_max_delay 5000.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] sar_top.interface.sdc]
