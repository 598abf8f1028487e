source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner per run, as for the functional views
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_tags $corner]

# VIEW CONSTRAINTS
# The shift constraints without set_driving_cell, as for the functional views
set view_sdc_dir $results/view_constraints
file mkdir $view_sdc_dir
set removed 0
foreach sdc [glob [file dirname $::env(SDC_FILE)]/$design.*.sdc] {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr removed [expr {[llength $lines] - [llength $kept]}]
  set channel [open $view_sdc_dir/[file tail $sdc] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
if {$removed == 0} {
  error "no set_driving_cell line found in the constraints of $design"
}
set ::env(SDC_FILE) $view_sdc_dir/$design.shift.sdc

# LEVEL AT THIS CORNER
# Partitions come in as their own shift models of the same corner
lassign [macro_views $macro_masters] macro_lefs macro_libs
set block_libs {}
foreach block $hardened_blocks {
  set block_lib [file dirname $results]/$block/${block}_shift_$tag.lib
  if {![file readable $block_lib]} {
    error "no shift model $block_lib"
  }
  lappend block_libs $block_lib
}
define_corners $corner
foreach lib [concat [corner_liberty $corner] $macro_libs $block_libs] {
  read_liberty -corner $corner $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_late_constraints
set_propagated_clock [all_clocks]

# The functional views of this corner wrote the extraction
set spef $results/6_final_$tag.spef
if {![file readable $spef] || [file mtime $spef] < [file mtime $results/6_final.odb]} {
  error "$spef is missing or older than 6_final.odb"
}
read_spef $spef

write_timing_model -library_name ${design}_shift_$tag $results/${design}_shift_$tag.lib
