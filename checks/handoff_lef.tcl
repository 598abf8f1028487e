source [file join [file dirname [info script]] metrics_common.tcl]

set abstract $::env(HANDOFF_LEF)
set routed $::env(HANDOFF_DEF)
open_report handoff_lef
note "[file tail $abstract] against [file tail $routed]"

# VIEWS
# The written abstract goes into a library of its own beside the kit's cells,
# the memories and the partitions' abstracts that the routed DEF places.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
lassign [macro_views $macro_masters] macro_lefs
lassign [block_views slow] block_lefs
foreach lef [concat $macro_lefs $block_lefs] {
  read_lef $lef
}
read_lef -library $abstract
read_def $routed
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design"
}

# OUTLINE
# The die as the DEF gives it, a rectangle or a polygon
set channel [open $routed]
regexp {DIEAREA\s+([^;]*);} [read $channel] -> die_text
close $channel
set outline [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_text]
set outline [lmap {whole x y} $outline {list $x $y}]
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set die_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
result [expr {[$master getWidth] == $die_width && [$master getHeight] == $die_height
              && [tcl::mathfunc::min {*}$xs] == 0 && [tcl::mathfunc::min {*}$ys] == 0}] \
  [format "size %.3f x %.3f um, die box %.3f x %.3f um from the origin" \
    [to_microns [$master getWidth]] [to_microns [$master getHeight]] \
    [to_microns $die_width] [to_microns $die_height]]

# The part of a box that lies inside the outline, by clipping the outline to
# the box one side at a time
proc area_inside {box} {
  global outline
  lassign $box x0 y0 x1 y1
  set polygon $outline
  foreach {axis limit keep} [list 0 $x0 above 0 $x1 below 1 $y0 above 1 $y1 below] {
    set clipped {}
    set count [llength $polygon]
    for {set i 0} {$i < $count} {incr i} {
      set current [lindex $polygon $i]
      set previous [lindex $polygon [expr {($i + $count - 1) % $count}]]
      set current_in [expr {$keep eq "above" ? [lindex $current $axis] >= $limit : [lindex $current $axis] <= $limit}]
      set previous_in [expr {$keep eq "above" ? [lindex $previous $axis] >= $limit : [lindex $previous $axis] <= $limit}]
      if {$current_in != $previous_in} {
        set other [expr {1 - $axis}]
        set share [expr {double($limit - [lindex $previous $axis]) / ([lindex $current $axis] - [lindex $previous $axis])}]
        set crossing [expr {[lindex $previous $other] + $share * ([lindex $current $other] - [lindex $previous $other])}]
        lappend clipped [expr {$axis == 0 ? [list $limit $crossing] : [list $crossing $limit]}]
      }
      if {$current_in} {
        lappend clipped $current
      }
    }
    set polygon $clipped
  }
  set area 0.0
  foreach first $polygon second [concat [lrange $polygon 1 end] [lrange $polygon 0 0]] {
    set area [expr {$area + [lindex $first 0] * [lindex $second 1] - [lindex $second 0] * [lindex $first 1]}]
  }
  return [expr {abs($area) / 2}]
}

proc outside {box} {
  lassign $box x0 y0 x1 y1
  return [expr {[area_inside $box] < ($x1 - $x0) * ($y1 - $y0) - 0.5}]
}

proc box_text {layer box} {
  return "$layer [lmap value $box {to_microns $value}]"
}

# PINS
set written {}
foreach mterm [$master getMTerms] {
  dict set written [$mterm getName] [$mterm getIoType]
}
set routed_pins {}
foreach bterm [$block getBTerms] {
  dict set routed_pins [$bterm getName] [$bterm getIoType]
}
set missing {}
foreach name [dict keys $routed_pins] {
  if {![dict exists $written $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $written] {
  if {![dict exists $routed_pins $name]} {
    lappend extra $name
  }
}
result [expr {[llength $missing] == 0 && [llength $extra] == 0 && [dict size $written] == [dict size $routed_pins]}] \
  "[dict size $written] pins in the abstract, [dict size $routed_pins] in the DEF,\
   [llength $missing] missing[examples $missing], [llength $extra] extra[examples $extra]"

set turned {}
dict for {name direction} $written {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] ne $direction} {
    lappend turned "$name $direction, [dict get $routed_pins $name] in the DEF"
  }
}
result [expr {[llength $turned] == 0}] "[llength $turned] pins with another direction[examples $turned]"

# Each signal pin's shapes exactly where the routed DEF has them
set moved {}
set shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [box_text [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [box_text [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  incr shapes [llength $found]
  if {[lsort $expected] ne [lsort $found]} {
    lappend moved "[$bterm getName] at [lsort $found], [lsort $expected] in the DEF"
  }
}
result [expr {[llength $moved] == 0}] "[llength $moved] signal pins whose shapes differ from the DEF[examples $moved]"

# THE OUTLINE KEPT FREE
# No pin shape or obstruction of the abstract reaches outside the die's
# outline, so a notch stays open to the level above.
set pins_out {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[outside $corners]} {
        lappend pins_out "[$mterm getName] [box_text [[$box getTechLayer] getName] $corners]"
      }
    }
  }
}
set obstructions_out {}
set layers {}
set obstructions [$master getObstructions]
foreach box $obstructions {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} {
    lappend layers $layer
  }
  if {[outside $corners]} {
    lappend obstructions_out [box_text $layer $corners]
  }
}
note "die outline of [llength $outline] corners, [llength $obstructions] obstructions on [join $layers {, }]"
result [expr {[llength $obstructions] > 0}] "[llength $obstructions] obstructions"
result [expr {[llength $pins_out] == 0}] \
  "[llength $pins_out] pin shapes outside the die's outline[examples $pins_out]"
result [expr {[llength $obstructions_out] == 0}] \
  "[llength $obstructions_out] obstructions outside the die's outline[examples $obstructions_out]"

# PIN ACCESS FROM THE EDGE
# A pin that stops short of the die's edge must be reachable on its own layer
# across the strip between them. The strip, widened on both sides by the
# layer's spacing to wide metal (a router takes an obstruction as wide metal),
# must be free of the abstract's obstructions of that layer.
set edges {}
foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lappend edges [concat $first $second]
}

proc strip_to_edge {box} {
  global edges
  lassign $box x0 y0 x1 y1
  set best {}
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
      if {$x1 <= $ex0} {
        set strip [list [expr {$ex0 - $x1}] vertical $x1 $y0 $ex0 $y1]
      } elseif {$x0 >= $ex0} {
        set strip [list [expr {$x0 - $ex0}] vertical $ex0 $y0 $x0 $y1]
      } else {
        continue
      }
    } elseif {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
      if {$y1 <= $ey0} {
        set strip [list [expr {$ey0 - $y1}] horizontal $x0 $y1 $x1 $ey0]
      } elseif {$y0 >= $ey0} {
        set strip [list [expr {$y0 - $ey0}] horizontal $x0 $ey0 $x1 $y0]
      } else {
        continue
      }
    } else {
      continue
    }
    if {$best eq "" || [lindex $strip 0] < [lindex $best 0]} {
      set best $strip
    }
  }
  return $best
}

set layer_obstructions {}
foreach box $obstructions {
  dict lappend layer_obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set width [expr {$die_width + $die_height}]
set touching 0
set short 0
set deepest 0
set blocked {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set strip [strip_to_edge $corners]
      if {$strip eq ""} {
        lappend blocked "[$mterm getName] [box_text [$layer getName] $corners] faces no edge"
        continue
      }
      lassign $strip gap edge x0 y0 x1 y1
      if {$gap == 0} {
        incr touching
        continue
      }
      incr short
      set deepest [expr {max($deepest, $gap)}]
      if {[$layer hasV55SpacingRules]} {
        set clearance [$layer findV55Spacing $width 0]
      } else {
        set clearance [$layer getSpacing]
      }
      if {$edge eq "vertical"} {
        set corridor [list $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
      } else {
        set corridor [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]
      }
      lassign $corridor cx0 cy0 cx1 cy1
      set layer_boxes [expr {[dict exists $layer_obstructions [$layer getName]] ? [dict get $layer_obstructions [$layer getName]] : {}}]
      foreach obstruction $layer_boxes {
        lassign $obstruction ox0 oy0 ox1 oy1
        if {$ox0 < $cx1 && $cx0 < $ox1 && $oy0 < $cy1 && $cy0 < $oy1} {
          lappend blocked "[$mterm getName] [box_text [$layer getName] $corners] behind [box_text [$layer getName] $obstruction]"
          break
        }
      }
    }
  }
}
note [format "%d pin shapes touch the die's edge, %d stop up to %.3f um short of it" \
  $touching $short [to_microns $deepest]]
result [expr {[llength $blocked] == 0}] \
  "[llength $blocked] pin shapes that cannot be reached from their edge[examples $blocked]"

finish "abstract"
