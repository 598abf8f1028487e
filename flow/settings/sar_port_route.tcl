# CLOCK TREE
# Buffers only, so that a memory clock pin hung on any leaf keeps the phase
set clock_corners {slow fast}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 40              ;# fewer, larger leaf clusters: one level less
set clock_cluster_diameter 60.0
set clock_max_skew 40.0               ;# ps, half the specification's 80
set setup_margin 10.0                 ;# ps
set hold_margin 12.0                  ;# ps, flat timing reads hold a few ps worse

# GLOBAL ROUTE
# Share of each layer's tracks kept back from global routing
set route_layer_reserve {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20}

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
set routed_slew_margin 25             ;# percent below the slew and capacitance limits
set routed_setup_margin 0.0          ;# ps
