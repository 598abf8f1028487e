source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $results/1_synth.v
link_design $design
read_constraints
check_constrained 2_1_floorplan

# OUTLINE, MACROS AND PINS
source $flow_dir/floorplan_$design.tcl

foreach macro [macro_instances] {
  $macro setPlacementStatus FIRM
}
check_macros $macro_orientations

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Blockages that the level sets around the taps
if {[info procs block_between_taps] ne ""} {
  block_between_taps
}

# Cells that the level fixes by hand, between the taps
if {[info procs place_fixed_cells] ne ""} {
  place_fixed_cells
}

save_stage 2_1_floorplan
