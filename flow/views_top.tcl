source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner per run, as for the partition's views, so that each model
# keeps its own corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_tags $corner]

# VIEW CONSTRAINTS
# A run-time copy of the level's constraints without set_driving_cell, since
# a model writer counts the driving cell into every arc.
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
set ::env(SDC_FILE) $view_sdc_dir/[file tail $::env(SDC_FILE)]

# The partitions come in as their own models of this corner
open_corner_stage 6_final [list $corner]
extract_for_timing $results/6_final_$tag.spef
write_timing_model -library_name ${design}_$tag $results/${design}_$tag.lib

# ABSTRACT
# The writer blocks each layer over the die's bounding box, which would close
# the notch to the framer. Every obstruction is cut to the die's outline,
# taken as rectangles between the y coordinates of its corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]
set levels [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set pieces {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set crossings {}
  foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {$x0 == $x1 && min($y0, $y1) <= $low && max($y0, $y1) >= $high} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend pieces [list $left $low $right $high]
  }
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double($::dbu)}]
}

if {$corner eq "slow"} {
  puts "die outline: [llength $outline] corners, [llength $pieces] rectangles"
  set whole $results/${design}_bounding.lef
  write_abstract_lef -bloat_occupied_layers $whole
  set channel [open $whole]
  set lines [split [read $channel] \n]
  close $channel
  set obstructions 0
  set cut {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    }
    if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend cut $line
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      set left [expr {max($x0, $px0)}]
      set bottom [expr {max($y0, $py0)}]
      set right [expr {min($x1, $px1)}]
      set top [expr {min($y1, $py1)}]
      if {$left < $right && $bottom < $top} {
        lappend cut "${indent}RECT  [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
      }
    }
  }
  set channel [open $results/$design.lef w]
  puts -nonewline $channel [join $cut \n]
  close $channel
  file delete $whole
}
