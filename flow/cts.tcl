source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_libraries $clock_corners
read_db $results/3_place.odb
read_late_constraints

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean of all layers.
set_wire_rc -clock -layer M5

# TREE
set detached [detach_memory_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
attach_memory_clocks $detached
set_propagated_clock [all_clocks]

# The port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_late_constraints
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# CHECKS
check_supplies
check_constrained_late 4_cts

estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew > $reports/4_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
tee -file $reports/4_cts_cells.txt -quiet [list report_cell_usage]
report_design_area

write_verilog $results/4_cts.v
save_stage 4_cts 1
