source $::env(FLOW_DIR)/common.tcl

open_stage 2_3_pdn

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
