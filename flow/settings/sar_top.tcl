# SYNTHESIS
set macro_masters {fakeram7_256x256}
set blackbox_modules {sar_port}
set hardened_blocks {sar_port}

# FLOORPLAN
# An L: a 1.3:1 box whose north-east quarter is notched for the framer. Each
# arm holds two partitions side by side with a channel between them and a
# margin to the arm's edges: W = 2 (2 s + c) + 4 m, H = W / 1.3.
set aspect_ratio 1.3
set partition_channel 12.0            ;# c, at most 12 um
set arm_margin 3.5                    ;# m
set core_margin 1.08
set bank_master fakeram7_256x256
set bank_channel 8.0                  ;# pin channel east of each bank
set bank_row_gap 10.8                 ;# between the two bank rows
set macro_orientations {fakeram7_256x256 MY sar_port R0}
set macro_halo 1.08
set pin_access_strip 0.5              ;# M6 kept clear beside partition pin edges
set tap_distance 25.0

# Regional clock gates: the east branch gates sit just south of their
# partition's fab_clk pin, the others at the hub by the inside corner.
set east_gates {u_gate_port2 u_port2 u_gate_port3 u_port3}
set hub_gates {u_gate_port0 u_gate_port1 u_gate_pair0 u_gate_pair1 u_gate_pair2 u_gate_pair3}
set gate_pitch 2.16
set gate_reach 10.0                   ;# east gate to its partition's fab_clk pin
set hub_reach 120.0                   ;# hub gate to the inside corner

# PINS
# Line ports on the notch's inner edges: ports 0 and 1 on the upper part of
# its vertical edge, ports 2 and 3 on its horizontal edge above their
# partitions, in the order of the partitions' own pins.
set pin_layers {M4 M5}
set pin_pitch 0.192
set line_patterns {demap%d_* rx_clk%d rx_rst%d_n map%d_* tx_clk%d tx_rst%d_n}
set pin_stretches {
  bottom 0.04 0.46 {plane0_*}
  bottom 0.54 0.96 {plane1_*}
  bottom 0.46 0.54 {fab_rst_n}
  left   0.10 0.40 {apb_* pclk prst_n}
  left   0.02 0.10 {scan_en test_mode scan_in[*] scan_out[*]}
}
set center_pin fab_clk

# SCAN
set scan_chain_count 16
set scan_chain_limit 2200
set sync_first_stage_pattern {*.meta$*}
set scan_strip_height 10.8

# POWER
set grid_pin_layer M9
set strap_pitch 5.4                   ;# twenty rows, M5 and M6
set macro_strap_pitch 2.7             ;# M5 over the banks
set upper_strap_pitch 10.8            ;# M7
set mesh_pitch 6.25                   ;# M9, eight pairs per bump pitch
set mesh_pitch_m8 12.5               ;# M8, half as dense over the M7 wires
set mesh_width 1.8                    ;# M8 and M9 are at most 2 um wide
set partition_strap_pitch 5.4         ;# M7 over the partitions
set partition_strap_offset 1.2

# PLACEMENT
set place_density 0.62
set max_placed_utilization 0.70       ;# after scan, taps and repair, for routing
set routing_layers {M2 M7}
set clock_routing_layers {M4 M7}

# DEMAPPER INPUT BUDGET
# The registers of the demapper inputs all lie in the partitions, where the
# mean clock arrival at this level cannot see, so the constraints count these
# inputs from the clock's source and hold repair pads them. Flat timing counts
# them from the partitions' registers, 286.6 ps later at SS for rx_clk1
# (top-route-6), and there the pads and the wire to the far partition missed
# setup by 59.7 ps. The flow's repair counts the latest input from there.
set demap_input_latency 300.0          ;# ps, flow only, added to the 400 ps budget

# PLANE INPUT BUDGET
# Most fab_clk registers lie in the partitions, so the clock's mean arrival
# over all of them lies after the top's own: 8.3 ps at SS in top-route-8,
# where flat timing missed the plane inputs by 8.7 ps. The flow counts the
# latest plane input that much later, with margin.
set plane_input_latency 20.0           ;# ps, flow only, added to the 470 ps budget

# PARTITION RESET BUDGET
# A partition's timing model shows the recovery of its reset synchronizers,
# not the longer way inside to their release gates, which the reset pins'
# one-period bound also covers. Flat timing found that way about 220 ps long
# in u_port3 and the whole path 1.7 ps over the period (top-route-7, with the
# demapper budget). The flow keeps the top's share to 80% of the period.
set partition_reset_share 0.8

proc flow_constraints {} {
  global demap_input_latency plane_input_latency partition_reset_share
  set_input_delay {*}[at_mean_arrival fab_clk] -max [expr {470.0 + $plane_input_latency}] \
    [get_ports plane*_rx_*]
  foreach port {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival rx_clk$port] -max [expr {400.0 + $demap_input_latency}] \
      [get_ports demap${port}_*]
  }
  set period [get_property [get_clocks fab_clk] period]
  set_max_delay [expr {$partition_reset_share * $period}] -ignore_clock_latency \
    -from [get_ports {fab_rst_n rx_rst*_n tx_rst*_n}] \
    -to [get_pins {u_port*/fab_rst_n u_port*/rx_rst_n u_port*/tx_rst_n}]
}
