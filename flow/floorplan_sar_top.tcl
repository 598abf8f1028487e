# OUTLINE
# The partition side s comes from the partition's abstract.
set block [ord::get_db_block]
set partitions {}
set banks {}
foreach macro [macro_instances] {
  set master [[$macro getMaster] getName]
  if {$master in $hardened_blocks} {
    lappend partitions $macro
  } elseif {$master eq $bank_master} {
    lappend banks $macro
  }
}
set partition_master [[lindex $partitions 0] getMaster]
set side [to_microns [$partition_master getWidth]]
set c [expr {floor($partition_channel / $site_width) * $site_width}]
set m [expr {floor($arm_margin / $site_width) * $site_width}]
set width [snap [expr {2 * (2 * $side + $c) + 4 * $m}] $row_height]
set height [snap [expr {$width / $aspect_ratio}] $row_height]
set half_width [snap [expr {$width / 2}] $row_height]
set half_height [snap [expr {$height / 2}] $row_height]
puts [format "partition side %.2f um, die %.2f by %.2f um, notch from (%.2f, %.2f)" \
  $side $width $height $half_width $half_height]

# The die is a polygon, so the notch holds no rows, wires or pins of the top
proc outline {x0 y0 x1 y1 xm ym} {
  return [list $x0 $y0 $x1 $y0 $x1 $ym $xm $ym $xm $y1 $x0 $y1]
}
set cm $core_margin
initialize_floorplan -site $site \
  -die_area [outline 0 0 $width $height $half_width $half_height] \
  -core_area [outline $cm $cm [expr {$width - $cm}] [expr {$height - $cm}] \
    [expr {$half_width - $cm}] [expr {$half_height - $cm}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# West arm: u_port1 and u_port0, with u_port0 next to the notch, in the
# southern part of the north-west quarter. South arm: u_port2 and u_port3,
# with their north edges against the notch's horizontal edge.
# Partitions stand on whole tracks of the vertical pin layer, rounded down
# so that no channel grows past c.
set track [to_microns [[[ord::get_db_tech] findLayer [lindex $pin_layers 1]] getPitch]]
proc track_floor {x} {
  global track
  return [expr {floor($x / $track + 1e-6) * $track}]
}
set west_x [track_floor $m]
set east_x [track_floor [expr {$half_width + $m}]]
set west_y [snap [expr {$half_height + $c / 2}] $row_height]
set east_y [expr {floor(($half_height - $m - $side) / $row_height) * $row_height}]
set partition_places [dict create \
  u_port1 [list $west_x $west_y] \
  u_port0 [list [track_floor [expr {$west_x + $side + $c}]] $west_y] \
  u_port2 [list $east_x $east_y] \
  u_port3 [list [track_floor [expr {$east_x + $side + $c}]] $east_y]]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] \
    -location [dict get $partition_places [$partition getName]] \
    -orientation [dict get $macro_orientations [$partition_master getName]]
}

# The router reached some partition pins on M5 through a via from M6 that lay
# inside the partition's obstruction. An M6 strip along each pin edge keeps
# those vias out, and the pins are reached along M5 from outside.
set strip [to_dbu $pin_access_strip]
foreach partition $partitions {
  set box [$partition getBBox]
  set m6 [[ord::get_db_tech] findLayer M6]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
  odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
}

# BANKS
# Each pair is two banks with a pin channel east of each. Pairs 0 and 1 form
# the upper row, each under the east end of its partition; pairs 2 and 3 the
# lower row, ending at the inside corner.
set bank_width [to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [to_microns [[[lindex $banks 0] getMaster] getHeight]]
set pair_width [expr {2 * ($bank_width + $bank_channel)}]
set upper_y [expr {$half_height - $c / 2 - $bank_height}]
set lower_y [expr {$upper_y - $bank_row_gap - $bank_height}]
set corner_x [expr {$half_width - $m}]
set pair_places [dict create \
  0 [list [expr {$corner_x - $pair_width}] $upper_y] \
  1 [list [expr {$m + $side - $pair_width}] $upper_y] \
  2 [list [expr {$corner_x - 2 * $pair_width}] $lower_y] \
  3 [list [expr {$corner_x - $pair_width}] $lower_y]]
foreach bank $banks {
  regexp {u_bank_pair(\d)\.u_bank(\d)} [$bank getName] -> pair index
  lassign [dict get $pair_places $pair] x y
  set x [expr {$x + $index * ($bank_width + $bank_channel)}]
  place_macro -macro_name [$bank getName] \
    -location [list [snap $x $site_width] [snap $y $row_height]] \
    -orientation [dict get $macro_orientations $bank_master]

  # The placer filled the pin channel with the writers' logic, and with its
  # repair buffers the channel's south mouth overflowed at global routing.
  # A soft blockage keeps the placer's cells out and leaves room for the
  # buffers that repair puts at the pins.
  set channel_x [expr {[snap $x $site_width] + $bank_width + $macro_halo}]
  set channel [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $channel_x] [ord::microns_to_dbu [snap $y $row_height]] \
    [ord::microns_to_dbu [expr {$channel_x + $bank_channel - 2 * $macro_halo}]] \
    [ord::microns_to_dbu [expr {[snap $y $row_height] + $bank_height}]]]
  $channel setSoft
}

set report [open $reports/2_1_floorplan_area.txt w]
puts $report [list partition_side $side width $width height $height notch_x $half_width notch_y $half_height]
close $report

# CLOCK GATES
# Each gate is fixed on a row, in the row's orientation, at the free site
# nearest to its planned place once the taps are in.
proc place_gate {gate x y} {
  global core_margin row_height site_width
  set cells [get_cells -hierarchical "$gate.*" -filter "ref_name =~ ICG*"]
  if {[llength $cells] != 1} {
    error "clock gate $gate not found"
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cells]]
  set row [expr {round(($y - $core_margin) / $row_height)}]
  set row_y [to_dbu [expr {$core_margin + $row * $row_height}]]
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [[ord::get_db_block] getInsts] {
    set box [$other getBBox]
    if {[$other isPlaced] && [$box yMin] <= $row_y && [$box yMax] > $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set site [to_dbu $site_width]
  set start [to_dbu [snap $x $site_width]]
  for {set step 0} {$step < 1000} {incr step} {
    set left [expr {$start + ($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  place_inst -name [get_full_name $cells] \
    -location [list [to_microns $left] [to_microns $row_y]] \
    -orientation [expr {$row % 2 == 0 ? "R0" : "MX"}] -status FIRM
}

proc place_fixed_cells {} {
  global east_gates hub_gates macro_halo row_height corner_x lower_y bank_height bank_row_gap gate_pitch
  set block [ord::get_db_block]
  foreach {gate partition} $east_gates {
    set box [[$block findInst $partition] getBBox]
    set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[to_microns [$box yMin]] - $macro_halo - 4 * $row_height}]
    place_gate $gate $x $y
  }
  set hub_y [expr {$lower_y + $bank_height + $bank_row_gap / 2}]
  set index 0
  foreach gate $hub_gates {
    place_gate $gate [expr {$corner_x - ($index + 1) * $gate_pitch}] $hub_y
    incr index
  }
}

# NOTCH PINS
# One port's pins in a row along a notch edge, each on a track of its layer
# and inside the die, which lies west of the vertical edge and south of the
# horizontal one.
proc track_coordinates {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    return [lmap dbu [$grid getGridX] {to_microns $dbu}]
  }
  return [lmap dbu [$grid getGridY] {to_microns $dbu}]
}

proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

proc place_pin_row {ports layer x0 y0 x1 y1} {
  set track [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set pitch [expr {floor($length / [llength $ports] / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "[llength $ports] pins do not fit in $length um of $layer"
  }
  set ux [expr {($x1 - $x0) / $length}]
  set uy [expr {($y1 - $y0) / $length}]
  set depth 0.24
  # The die's outside is an obstruction to the router, so each pin stops two
  # tracks short of the notch edge, clear of the wide-metal spacing.
  set inset [expr {2 * $track}]
  if {$ux == 0} {
    set size [list $depth 0.024]
    set tracks [track_coordinates $layer y]
  } else {
    set size [list 0.024 $depth]
    set tracks [track_coordinates $layer x]
  }
  set offset [expr {$pitch / 2}]
  foreach port $ports {
    if {$ux == 0} {
      set x [expr {$x0 - $depth / 2 - $inset}]
      set y [nearest_track $tracks [expr {$y0 + $uy * $offset}]]
    } else {
      set x [nearest_track $tracks [expr {$x0 + $ux * $offset}]]
      set y [expr {$y0 - $depth / 2 - $inset}]
    }
    place_pin -pin_name [get_name $port] -layer $layer -pin_size $size -location [list $x $y]
    set offset [expr {$offset + $pitch}]
  }
}

proc line_ports {port} {
  global line_patterns
  set names {}
  foreach pattern $line_patterns {
    lappend names [format $pattern $port]
  }
  return [get_ports $names]
}

lassign $pin_layers horizontal_layer vertical_layer
set strip_bottom [expr {$half_height + $c / 2 + $side + $m}]
set strip_top [expr {$height - $m}]
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
place_pin_row [line_ports 0] $horizontal_layer $half_width $strip_bottom $half_width $strip_middle
place_pin_row [line_ports 1] $horizontal_layer $half_width $strip_middle $half_width $strip_top
foreach port {2 3} {
  set box [[$block findInst u_port$port] getBBox]
  place_pin_row [line_ports $port] $vertical_layer \
    [to_microns [$box xMin]] $half_height [to_microns [$box xMax]] $half_height
}

# EDGE PINS
proc stretch_region {side first last} {
  global width height
  set length [expr {$side in {top bottom} ? $width : $height}]
  return [format "%s:%.2f-%.2f" $side [expr {$first * $length}] [expr {$last * $length}]]
}

foreach {edge first last patterns} $pin_stretches {
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [stretch_region $edge $first $last]
}
place_pin -pin_name $center_pin -layer $vertical_layer \
  -location [list $half_width 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance $pin_pitch
