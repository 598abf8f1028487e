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
