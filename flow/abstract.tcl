source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner per run, so that each timing model holds its own corner's
# clock-to-output times.
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_tags $corner]

# The model takes no input driver: the level above drives the pins with its
# own cells. A driving cell on the clock ports can be counted into every arc
# by a model writer, and set_drive does not take a driving cell away (the
# clock port's delay stayed 5.8 ps at the fast corner after it), so the views
# are written from a run-time copy of the constraints without their
# set_driving_cell lines. On port-route-5 the three models came out the same,
# byte for byte, as those written before with the driving cell loaded.
set view_sdc_dir $results/view_constraints
file mkdir $view_sdc_dir
set removed 0
foreach sdc [glob [file dirname $::env(SDC_FILE)]/$design.*.sdc] {
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr removed [expr {[llength $lines] - [llength $kept]}]
  set out [open $view_sdc_dir/[file tail $sdc] w]
  puts -nonewline $out [join $kept \n]
  close $out
}
if {$removed == 0} {
  error "no set_driving_cell line found in the constraints of $design"
}
set ::env(SDC_FILE) $view_sdc_dir/[file tail $::env(SDC_FILE)]

open_corner_stage 6_final [list $corner]
extract_for_timing $results/6_final_$tag.spef

# The top reads the routed partition as this abstract and these models
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -library_name ${design}_$tag $results/${design}_$tag.lib
