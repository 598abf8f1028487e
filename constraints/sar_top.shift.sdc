# CLOCKS
# Every clock shifts at 10 ns. The port budgets below follow the period.
set fab_period 10000.0
set line_period 10000.0
set apb_period 10000.0

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period $line_period [get_ports rx_clk$port]
  create_clock -name tx_clk$port -period $line_period [get_ports tx_clk$port]
}
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Shift: clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sar_top.interface.sdc]

# SCAN PORTS
# A chain holds the flops of one clock domain, and which domain a scan pin
# serves is chosen by the flow, so each scan pin is timed against every
# clock. In this mode they are aligned.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
foreach clock [all_clocks] {
  set_input_delay {*}[at_mean_arrival $clock] -add_delay -max [expr {0.6 * $fab_period}] $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -add_delay -min 0.0 $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -add_delay -max [expr {0.6 * $fab_period}] $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -add_delay -min 0.0 $scan_outputs
}
