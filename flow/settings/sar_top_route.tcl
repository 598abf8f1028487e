# CLOCK TREE
# Buffers only, so that a memory clock pin hung on any leaf keeps the phase.
# Only the three strongest: with the small ones the trunk to the far west
# partition took 340 ps and every branch was padded to it.
set clock_corners {slow fast}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40.0
set clock_max_skew 40.0               ;# ps, half the specification's 80
set setup_margin 10.0                 ;# ps
set hold_margin 12.0                  ;# ps, flat timing reads hold a few ps worse

# TRUNK
# fab_clk is buffered by script from its pin to the regional gates, the
# partition pins and the tap of the ungated registers, on the top two clock
# layers. The tree builder works below them.
set trunk_clock fab_clk
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_segment 180.0               ;# um between trunk buffers
set trunk_pin_clearance 5.0           ;# um from a partition pin to its last buffer
set clock_routing_layers {M6 M7}
# The kit's width table on M6 and M7 allows 0.032 um, then 0.16 um. At twice
# the width the router laid every trunk wire at the default width (TAPER in
# the DEF). At 0.16 um, with 0.096 um spacing against the 0.072 um that the
# spacing table asks beside a wide wire, it routed them wide and clean.
set trunk_rule_width {M6:M7 0.16}
set trunk_rule_spacing {M6:M7 0.096}
# Layer values for planning the trunk (kohm and fF per um). The estimate
# prices the wide trunk wires from their layers' values, and with the
# platform's it put each buffer stage of trunk-2 6 to 11 ps earlier than
# extraction did. About 0.3 kohm of a trunk net's 0.6 kohm lies in the via
# stacks at its pins, where it charges the whole wire. A resistance of 2.3
# times the platform's closes that gap for 130 to 180 um of wire.
set trunk_layer_rc {M6 0.027 0.176146 M7 0.027 0.147030}
set trunk_buffer_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Tree middles after the partition pins, at the slow and the fast corner.
# The partitions' own trees put their registers 238 to 284 ps behind the pin
# at SS and 144 to 173 ps at FF (port-route-13), and the routed top trees come
# out about 20 ps earlier than planned at SS. These offsets put the top's
# registers inside that span, so that flat skew across the hierarchy stays
# within 100 ps; with 225 and 145 ps it reached 104.7 ps (top-route-23).
set trunk_leaf_offset {265.0 163.0}   ;# ps
set trunk_tolerance 2.0               ;# ps
set local_gate_tree_sinks 12           ;# flops that a local gate drives without a tree
set local_gate_span 40.0               ;# um, width plus height of the flops that one gate drives
# Delay buffers, the first the one added until a branch is in time. Large
# low-threshold buffers keep the ratio of fast to slow delay near that of the
# trees (0.6 against 0.49 for the smallest regular-threshold buffer).
set trunk_delay_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# GLOBAL ROUTE
# Share of each layer's tracks kept back from global routing
set route_layer_reserve {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.20}

# FILL
# Each threshold flavour needs fillers of its own implant
set fill_cells {}
foreach flavour {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}

# REPAIR ON THE ROUTED DESIGN
set routed_hold_margin 5.0            ;# ps
set routed_slew_margin 10             ;# percent below the slew and capacitance limits
set routed_setup_margin 20.0          ;# ps, the M8 straps over the M7 wires add load that only extraction sees
