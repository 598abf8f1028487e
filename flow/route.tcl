source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_corner_stage 5_1_global_route $clock_corners
set_wire_rc -clock -layer M5

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# LEFT VIOLATIONS
# The router stops a call when its count of markers falls too slowly, and a
# further call goes on from the wires it left. On the top, the first call
# left 169 markers at the mouth of a bank's pin channel, and rerouting their
# nets from the global routes at once spread them to 386.
proc marker_boxes {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

proc marker_count {report} {
  return [expr {[llength [marker_boxes $report]] / 5}]
}

for {set call 2} {$call <= 3} {incr call} {
  set left [marker_count $reports/5_2_route_drc.rpt]
  if {$left == 0} {
    break
  }
  puts "detailed routing call $call from $left markers"
  detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Where the router leaves markers (seen at a memory pin), the signal nets that
# they name and those of every pin within 2 um lose their wires and are
# routed again from their guides, as in an ECO. Three rounds are allowed.
proc nets_near_markers {report} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach {match x0 y0 x1 y1} [marker_boxes $report] {
    lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  set names {}
  if {[llength $boxes] == 0} {
    return $names
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# From the second round on, no via may be dropped onto the memories that the
# markers name, on the cut layers above their pins, while the nets are routed
# again. The router otherwise climbs inside the outline from a pin on the edge,
# and its via's enclosure reaches the memory's own supply rail (seen at a register
# file pin 24 nm from the end of its VSS rail).
proc marked_instances {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [lsort -unique [regexp -all -inline {inst:\S+} $text]]
}

set block [ord::get_db_block]
set macro_cut_layers {V4 V5}
set no_vias {}
for {set round 1} {$round <= 3} {incr round} {
  set names [nets_near_markers $reports/5_2_route_drc.rpt]
  if {[llength $names] == 0} {
    break
  }
  if {$round > 1} {
    foreach name [marked_instances $reports/5_2_route_drc.rpt] {
      set inst [$block findInst [string range $name 5 end]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach layer $macro_cut_layers {
        lappend no_vias [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      puts "routing round $round: no vias on [$inst getName]"
    }
  }
  puts "routing round $round: rerouting [llength $names] nets: [join $names { }]"
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
foreach obstruction $no_vias {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
check_antennas -report_file $reports/5_2_antennas.txt
detailed_route -check_only -output_drc $reports/5_2_route_drc_final.rpt
set left [marker_count $reports/5_2_route_drc_final.rpt]
puts "routing rule violations: $left"
if {$left > 0} {
  error "$left routing rule violations left, see $reports/5_2_route_drc_final.rpt"
}

save_stage 5_2_route
