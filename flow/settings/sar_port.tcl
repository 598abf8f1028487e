# SYNTHESIS
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set blackbox_modules {}
set hardened_blocks {}

# FLOORPLAN
# A square core at 54% of standard cells and memories, the three SRAMs upright
# in a band along the west edge with a pin channel east of each, and the
# register file on the east edge beside the pacer.
set core_utilization 0.54
set core_margin 1.08                  ;# die edge to core, four rows
set sram_master fakeram_256x128
set sram_band_width 80.0              ;# three SRAMs and their pin channels
set regfile_master fakeregfile_128x64
set regfile_height_share 0.45         ;# lower edge as a share of the free core height
set regfile_channel 0.0               ;# um kept free of cells in front of its pins
set regfile_pin_track_inside 0.036    ;# um from its west edge to the next M5 track
set macro_orientations {fakeram_256x128 MY fakeregfile_128x64 R0}
set macro_halo 1.08                   ;# rows cut around each memory
set tap_distance 25.0

# PINS
# Sides and stretches as shares of the edge, from west to east. fab_clk sits
# at the middle of the south edge.
set pin_layers {M4 M5}
set pin_stretches {
  top    0.00 0.50 {demap_* rx_clk rx_rst_n}
  top    0.50 1.00 {map_* tx_clk tx_rst_n}
  bottom 0.00 0.40 {cell_* slot_sync}
  bottom 0.40 0.60 {cfg_* reset_done fab_rst_n scan_en test_mode}
  bottom 0.60 1.00 {egress_sync wreq_* wgnt_* wdone_* rreq_* rdata*}
}
set center_pin fab_clk

# SCAN
# Chains are divided among the clock domains by flop count. Each domain's
# scan pins sit on the stretch of the edge where its logic lies.
set scan_chain_count 16
set scan_chain_limit 2200
set scan_pin_stretches {
  fab_clk {bottom 0.40 0.60}
  rx_clk  {top 0.00 0.50}
  tx_clk  {top 0.50 1.00}
}
set sync_first_stage_pattern {*.meta$*}

# POWER
# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps for
# the top's grid to land on. Over the memories, M5 straps at half the pitch
# pick up their M4 rails.
set grid_pin_layer M6
set strap_pitch 5.4                   ;# twenty rows
set macro_strap_pitch 2.7
set strap_reach 0.6                   ;# um east of a strap pair that its vias feed well

# PLACEMENT
set place_density 0.62
set max_placed_utilization 0.70       ;# after scan, taps and repair, for routing
set routing_layers {M2 M6}
set clock_routing_layers {M4 M6}
set scan_strip_height 10.8            ;# rows of flops that a chain sweeps in turn
