source [file join [file dirname [info script]] metrics_common.tcl]

set abstract $::env(HANDOFF_LEF)
open_report notch_route
note "every notch pin of [file tail $abstract] routed from the chip's edge across the notch"

# CHIP
# A chip block of the top's box with the top placed at the origin, so that
# the notch is the only free area, and one chip pin for each notch pin on the
# chip's edge straight across the notch from it
read_lef $tech_lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design"
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip]
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::Rect x 0 0 $width $height]
set top [odb::dbInst_create $block $master u_top]
$top setLocation 0 0
$top setPlacementStatus FIRM
source $platform_dir/openRoad/make_tracks.tcl

# The notch corner from the routed DEF's outline
set channel [open $::env(HANDOFF_DEF)]
regexp {DIEAREA\s+([^;]*);} [read $channel] -> die_text
close $channel
set corners [lmap {whole x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_text] {list $x $y}]
set notch {}
foreach corner $corners {
  lassign $corner x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch $corner
  }
}
if {$notch eq ""} {
  error "the outline of $::env(HANDOFF_DEF) has no notch"
}
lassign $notch notch_x notch_y
set reach [to_dbu 1.0]

set routed_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set depth [to_dbu 0.24]
  if {[$box xMax] <= $notch_x && $notch_x - [$box xMax] <= $reach && [$box yMin] >= $notch_y} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shape [list [expr {$width - $depth}] [expr {$y - $half}] $width [expr {$y + $half}]]
  } elseif {[$box yMax] <= $notch_y && $notch_y - [$box yMax] <= $reach && [$box xMin] >= $notch_x} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set shape [list [expr {$x - $half}] [expr {$height - $depth}] [expr {$x + $half}] $height]
  } else {
    continue
  }
  set net [odb::dbNet_create $block [$mterm getName]]
  set bterm [odb::dbBTerm_create $net chip_[$mterm getName]]
  $bterm setIoType [expr {[$mterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus FIRM
  [$top findITerm [$mterm getName]] connect $net
  incr routed_pins
}
note "[format %.3f [to_microns $notch_x]] um vertical and [format %.3f [to_microns $notch_y]] um horizontal notch edge"
result [expr {$routed_pins > 0}] "$routed_pins notch pins to route"

# ROUTING
set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers 1]
# The global router gives the gcells along a notch edge no capacity where the
# abstract's obstruction covers all but the pin slots, and flags each pin
# there as congested. The detailed route decides whether a pin is reached.
# The router writes the report only when a gcell is over capacity, so an
# old report is removed first and a missing one after the route counts none.
file delete -force $reports/notch_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/notch_route_congestion.rpt
set congested 0
if {[file exists $reports/notch_route_congestion.rpt]} {
  set channel [open $reports/notch_route_congestion.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $channel
} else {
  note "the global route wrote no congestion report: no gcell over capacity"
}
note "$congested gcells over capacity after global routing, see $reports/notch_route_congestion.rpt"
detailed_route -output_drc $reports/notch_route_drc.rpt
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set markers 0
set channel [open $reports/notch_route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel
result [expr {[llength $unrouted] == 0}] "[llength $unrouted] of $routed_pins nets without a route[examples $unrouted]"
result [expr {$markers == 0}] "$markers router markers, see $reports/notch_route_drc.rpt"

finish "notch route"
