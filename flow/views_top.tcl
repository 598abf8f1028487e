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

# NOTCH PIN ACCESS
# The notch pins stop two tracks short of the notch edge, and the writer's
# obstruction covers that strip, so each obstruction of a pin's layer gets a
# slot from the edge to the pin. The slot keeps the layer's spacing to wide
# metal on both sides of the pin, because a router takes an obstruction as
# wide metal. On the vertical edge the slots of neighbouring pins overlap and
# are merged into one band per row.
set edges {}
foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lappend edges [concat $first $second]
}

proc facing_edge_gap {box} {
  global edges
  lassign $box x0 y0 x1 y1
  set best {}
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
      if {$x1 <= $ex0} {
        set gap [list [expr {$ex0 - $x1}] vertical $x1 $y0 $ex0 $y1]
      } elseif {$x0 >= $ex0} {
        set gap [list [expr {$x0 - $ex0}] vertical $ex0 $y0 $x0 $y1]
      } else {
        continue
      }
    } elseif {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
      if {$y1 <= $ey0} {
        set gap [list [expr {$ey0 - $y1}] horizontal $x0 $y1 $x1 $ey0]
      } elseif {$y0 >= $ey0} {
        set gap [list [expr {$y0 - $ey0}] horizontal $x0 $ey0 $x1 $y0]
      } else {
        continue
      }
    } else {
      continue
    }
    if {$best eq "" || [lindex $gap 0] < [lindex $best 0]} {
      set best $gap
    }
  }
  return $best
}

proc access_slots {} {
  global block dbu
  set reach [expr {round(1.0 * $dbu)}]          ;# a pin farther in is no edge pin
  set width [[$block getDieArea] dx]
  set slots {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set gap [facing_edge_gap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {$gap eq "" || [lindex $gap 0] == 0 || [lindex $gap 0] > $reach} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer hasV55SpacingRules]} {
          set clearance [$layer findV55Spacing $width 0]
        } else {
          set clearance [$layer getSpacing]
        }
        lassign [lrange $gap 1 end] edge x0 y0 x1 y1
        if {$edge eq "vertical"} {
          set slot [list $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
        } else {
          set slot [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]
        }
        dict lappend slots [$layer getName] $slot
      }
    }
  }
  return $slots
}

# Slots in a row with the same depth range are merged where they overlap
proc merge_slots {boxes} {
  foreach {along across} {{1 3} {0 2} {0 2} {1 3}} {
    lassign $across low high
    lassign $along start end
    set sorted [lsort -command [list compare_slots $low $high $start] $boxes]
    set merged {}
    foreach box $sorted {
      set last [lindex $merged end]
      if {$last ne "" && [lindex $last $low] == [lindex $box $low] && [lindex $last $high] == [lindex $box $high]
          && [lindex $box $start] <= [lindex $last $end]} {
        lset last $end [expr {max([lindex $last $end], [lindex $box $end])}]
        lset merged end $last
      } else {
        lappend merged $box
      }
    }
    set boxes $merged
  }
  return $boxes
}

proc compare_slots {low high start a b} {
  foreach index [list $low $high $start] {
    set order [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$order != 0} {
      return [expr {$order < 0 ? -1 : 1}]
    }
  }
  return 0
}

proc subtract {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend kept $box
      continue
    }
    if {$y0 < $hy0} {
      lappend kept [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend kept [list $x0 $hy1 $x1 $y1]
    }
    set bottom [expr {max($y0, $hy0)}]
    set top [expr {min($y1, $hy1)}]
    if {$x0 < $hx0} {
      lappend kept [list $x0 $bottom $hx0 $top]
    }
    if {$hx1 < $x1} {
      lappend kept [list $hx1 $bottom $x1 $top]
    }
  }
  return $kept
}

if {$corner eq "slow"} {
  puts "die outline: [llength $outline] corners, [llength $pieces] rectangles"
  set slots [access_slots]
  dict for {layer boxes} $slots {
    set merged [merge_slots $boxes]
    dict set slots $layer $merged
    puts "$layer: [llength $boxes] pins short of their edge, [llength $merged] slots in the obstruction"
  }
  set whole $results/${design}_bounding.lef
  write_abstract_lef -bloat_occupied_layers $whole
  set channel [open $whole]
  set lines [split [read $channel] \n]
  close $channel
  set obstructions 0
  set layer ""
  set cut {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    }
    if {$obstructions} {
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    }
    if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend cut $line
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      set left [expr {max($x0, $px0)}]
      set bottom [expr {max($y0, $py0)}]
      set right [expr {min($x1, $px1)}]
      set top [expr {min($y1, $py1)}]
      if {$left < $right && $bottom < $top} {
        lappend kept [list $left $bottom $right $top]
      }
    }
    if {[dict exists $slots $layer]} {
      foreach slot [dict get $slots $layer] {
        set kept [subtract $kept $slot]
      }
    }
    foreach box $kept {
      lassign $box left bottom right top
      lappend cut "${indent}RECT  [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
    }
  }
  set channel [open $results/$design.lef w]
  puts -nonewline $channel [join $cut \n]
  close $channel
  file delete $whole
}
