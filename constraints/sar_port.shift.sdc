# CLOCKS
# Every clock shifts at 10 ns. The partition budgets below follow the period.
set fab_period 10000.0
set line_period 10000.0

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name rx_clk -period $line_period [get_ports rx_clk]
create_clock -name tx_clk -period $line_period [get_ports tx_clk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Shift: clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sar_port.interface.sdc]

# SCAN PORTS
# A chain holds the flops of one clock domain, and which domain a scan pin
# serves is chosen by the flow, so each scan pin is timed against all three
# clocks. In this mode they are aligned.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
foreach clock {fab_clk rx_clk tx_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -add_delay -max [expr {0.6 * $fab_period}] $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -add_delay -min 0.0 $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -add_delay -max [expr {0.6 * $fab_period}] $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -add_delay -min 0.0 $scan_outputs
}
