source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner per run, so that each timing model holds its own corner's
# clock-to-output times.
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_tags $corner]
open_corner_stage 6_final [list $corner]
extract_for_timing $results/6_final_$tag.spef

# The model takes no input driver: the level above drives the pins with its
# own cells, and a driver here would be counted into every arc.
set_drive 0 [all_inputs]

# The top reads the routed partition as this abstract and these models
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -library_name ${design}_$tag $results/${design}_$tag.lib
