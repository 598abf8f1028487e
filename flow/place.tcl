source $::env(FLOW_DIR)/common.tcl

open_stage 3_2_scan_stitch

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

# The scan buffers join the placement
global_placement -incremental -timing_driven -density $place_density

# REPAIR
# Every port gets a buffer of its own, and the scan enable and other wide
# nets get their buffer trees here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
check_macros $macro_orientations
check_supplies
check_constrained 3_place

estimate_parasitics -placement
report_stage_timing 3_place
tee -file $reports/3_place_cells.txt -quiet [list report_cell_usage]
report_design_area

write_verilog $results/3_place.v
save_stage 3_place 1
