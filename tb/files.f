tb/sar_tb_pkg.sv
tb/sar_tb_env.sv
tb/tb_apb_master.sv
tb/tb_demap_driver.sv
tb/tb_plane_loop.sv
tb/tb_plane_tx_monitor.sv
tb/tb_plane_rx_monitor.sv
tb/tb_map_monitor.sv
tb/tb_reset_edge_check.sv
tb/sar_tb.sv
