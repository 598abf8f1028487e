name,figure,value
sar_port,bench_cycles,75101
sar_port,bench_payload_gbps,420.67
sar_port,bench_window_end_ns,64167
sar_port,bench_window_start_ns,60102
sar_port,cell_area_um2,11024
sar_port,core_area_um2,23354
sar_port,die_area_um2,24018.8
sar_port,excepted_endpoints,154466
sar_port,exceptions,18
sar_port,hold_slack_ns,0.010711
sar_port,max_delays_ns,15.941
sar_port,period_ns,0.941
sar_port,power_mw,33.0717
sar_port,setup_slack_ns,0.060761
sar_port,synth_cells,41167
sar_port,timed_endpoints,97608
sar_port,wire_length_um,419104
