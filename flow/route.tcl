source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_corner_stage 5_1_global_route $clock_corners
set_wire_rc -clock -layer M5

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
check_antennas -report_file $reports/5_2_antennas.txt
set drc_count [detailed_route -check_only -output_drc $reports/5_2_route_drc_final.rpt]
puts "routing rule violations: $drc_count"

save_stage 5_2_route
