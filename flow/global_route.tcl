source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_corner_stage 4_cts $clock_corners
set_wire_rc -clock -layer M5

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

# ROUTING RESOURCES
# Part of each layer is kept back for the detailed router's pin access and
# vias, the most on the crowded lower layers.
foreach {layer share} $route_layer_reserve {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR
# Timing now reads the routes' lengths and layers. The moved and new cells
# get their routes when the incremental session ends.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt

# ANTENNAS
check_antennas -report_file $reports/5_1_antennas.txt

# CHECKS
check_supplies
check_constrained_late 5_1_global_route
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_limits.txt
report_design_area

save_stage 5_1_global_route
