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

finish "abstract"
