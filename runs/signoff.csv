name,figure,value
sar_port,bench_cycles,75823
sar_port,bench_payload_gbps,422.4
sar_port,bench_window_end_ns,64796
sar_port,bench_window_start_ns,60731
sar_port,cell_area_um2,10851.8
sar_port,core_area_um2,23354
sar_port,die_area_um2,24018.8
sar_port,excepted_endpoints,135708
sar_port,exceptions,19
sar_port,hold_slack_ns,0.009515
sar_port,max_delays_ns,15.941
sar_port,period_ns,0.941
sar_port,power_mw,33.0497
sar_port,setup_slack_ns,0.090136
sar_port,synth_cells,40953
sar_port,timed_endpoints,97607
sar_port,wire_length_um,414909
