source [file join [file dirname [info script]] metrics_common.tcl]

open_report metrics_outline
read_stage slow
set block [ord::get_db_block]
note "$design at [file rootname [file tail $::env(METRICS_DEF)]]"

# PARTITION OUTLINE
# The core was sized so that the synthesized cells and memories fill the
# planned share of it. The stage's own figure counts scan, taps and repair
# buffers too and is given for reference.
if {[info exists core_utilization]} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  result [expr {[$die dx] == [$die dy]}] \
    [format "die is square, %.3f by %.3f um" [to_microns [$die dx]] [to_microns [$die dy]]]
  result [expr {[$core dx] == [$core dy]}] \
    [format "core is square, %.3f by %.3f um" [to_microns [$core dx]] [to_microns [$core dy]]]

  set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
  set sizing [read_record $reports/2_1_floorplan_area.txt]
  set sized [expr {([dict get $sizing cell_area] + [dict get $sizing macro_area]) / $core_area}]
  set tolerance 0.005
  result [expr {abs($sized - $core_utilization) <= $tolerance}] \
    [format "synthesized cells and memories fill %.2f%% of the core, planned %.0f%%" \
      [expr {100 * $sized}] [expr {100 * $core_utilization}]]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  note [format "at this stage cells and memories fill %.2f%% of the core (%.1f and %.1f um2 of %.1f um2)" \
    [percent [expr {$cell_area + $macro_area}] $core_area] $cell_area $macro_area $core_area]
}

# TOP CHANNELS
# Each partition side is measured to the nearest macro or die edge that faces
# it across the side's span. The limit holds where the floorplan puts a
# channel to another partition or to the die or notch edge. The other sides
# face the bank field or a strip of logic and are recorded only.
if {[llength $hardened_blocks] > 0} {
  set channel_sides {
    u_port1 {west east}
    u_port0 {west east}
    u_port2 {east north}
    u_port3 {west east north}
  }
  set channel_limit 12.0

  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The die is an L, so its edges come from the outline polygon
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] < 4} {
    error "die outline has [llength $points] points"
  }
  set walls {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
    lappend walls [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }
  note "die outline [llength $points] corners"

  proc overlaps {low0 high0 low1 high1} {
    return [expr {$low0 < $high1 && $low1 < $high0}]
  }

  # Distance from one side of a box to the nearest box or wall beyond it
  proc side_gap {name side} {
    global boxes walls
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set gap ""
    set facing ""
    set candidates {}
    dict for {other box} $boxes {
      if {$other ne $name} {
        lappend candidates [list $other {*}$box]
      }
    }
    foreach wall $walls {
      lappend candidates [list "die edge" {*}$wall]
    }
    foreach candidate $candidates {
      lassign $candidate other ox0 oy0 ox1 oy1
      switch $side {
        east {set distance [expr {[overlaps $y0 $y1 $oy0 $oy1] && $ox0 >= $x1 ? $ox0 - $x1 : ""}]}
        west {set distance [expr {[overlaps $y0 $y1 $oy0 $oy1] && $ox1 <= $x0 ? $x0 - $ox1 : ""}]}
        north {set distance [expr {[overlaps $x0 $x1 $ox0 $ox1] && $oy0 >= $y1 ? $oy0 - $y1 : ""}]}
        south {set distance [expr {[overlaps $x0 $x1 $ox0 $ox1] && $oy1 <= $y0 ? $y0 - $oy1 : ""}]}
      }
      if {$distance ne "" && ($gap eq "" || $distance < $gap)} {
        set gap $distance
        set facing $other
      }
    }
    return [list $gap $facing]
  }

  foreach {name sides} $channel_sides {
    if {![dict exists $boxes $name]} {
      result 0 "$name is placed"
      continue
    }
    lassign [dict get $boxes $name] x0 y0 x1 y1
    result [expr {$x1 - $x0 == $y1 - $y0}] \
      [format "%s is square, %.3f by %.3f um" $name [to_microns [expr {$x1 - $x0}]] [to_microns [expr {$y1 - $y0}]]]
    foreach side {west east south north} {
      lassign [side_gap $name $side] gap facing
      if {$side ni $sides} {
        if {$gap ne ""} {
          record [format "  %s of %s faces %s at %.3f um" $side $name $facing [to_microns $gap]]
        }
        continue
      }
      if {$gap eq ""} {
        result 0 "$name has nothing facing its $side side"
        continue
      }
      set gap [to_microns $gap]
      result [expr {$gap >= 0 && $gap <= $channel_limit + 1e-6}] \
        [format "channel %s of %s to %s is %.3f um, at most %.0f" $side $name $facing $gap $channel_limit]
    }
  }
}

finish "outline metric"
