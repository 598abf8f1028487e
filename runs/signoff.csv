name,figure,value
sar_port,bench_cycles,23968
sar_port,bench_payload_gbps,422.62
sar_port,bench_window_end_ns,19800
sar_port,bench_window_start_ns,17090
sar_port,cell_area_um2,17907.8
sar_port,core_area_um2,33412.2
sar_port,die_area_um2,34206.5
sar_port,excepted_endpoints,213578
sar_port,exceptions,19
sar_port,hold_slack_ns,0.009375
sar_port,max_delays_ns,15.941
sar_port,period_ns,0.941
sar_port,power_mw,36.4408
sar_port,setup_slack_ns,0.019861
sar_port,synth_cells,70222
sar_port,timed_endpoints,147407
sar_port,wire_length_um,750445
sar_top,bench_cycles,23968
sar_top,bench_payload_gbps,422.62
sar_top,bench_window_end_ns,19800
sar_top,bench_window_start_ns,17090
sar_top,cell_area_um2,21841.8
sar_top,core_area_um2,462077
sar_top,die_area_um2,465044
sar_top,excepted_endpoints,75862
sar_top,exceptions,17
sar_top,hold_slack_ns,0.00804
sar_top,max_delays_ns,15.941
sar_top,period_ns,0.941
sar_top,power_mw,211.394
sar_top,setup_slack_ns,0.049316
sar_top,synth_cells,86604
sar_top,timed_endpoints,182615
sar_top,wire_length_um,1.96417e+06
