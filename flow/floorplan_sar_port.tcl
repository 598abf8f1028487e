# CORE SIZE
# The square core holds the synthesized cells and the memories at the
# planned utilization, rounded up to whole rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {ceil(sqrt(($cell_area + $macro_area) / $core_utilization) / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_side}]
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
puts [format "cells %.1f um2, memories %.1f um2, core %.2f um square, utilization %.1f%%" \
  $cell_area $macro_area $core_side [expr {100.0 * $utilization}]]
set report [open $reports/2_1_floorplan_area.txt w]
puts $report [list cell_area $cell_area macro_area $macro_area core_side $core_side utilization $utilization]
close $report

# SRAMS
# Upright and mirrored, so that the pins face east. Each channel is the band
# width left over by the three SRAMs, divided evenly.
set srams {}
foreach macro [macro_instances] {
  if {[[$macro getMaster] getName] eq $sram_master} {
    lappend srams $macro
  }
}
set sram_width [to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [to_microns [[[lindex $srams 0] getMaster] getHeight]]
set channel [expr {($sram_band_width - [llength $srams] * $sram_width) / [llength $srams]}]
set sram_y [expr {$core_y0 + [snap [expr {($core_side - $sram_height) / 2}] $row_height]}]
set index 0
foreach sram $srams {
  set x [expr {$core_x0 + [snap [expr {$index * ($sram_width + $channel)}] $site_width]}]
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] \
    -orientation [dict get $macro_orientations $sram_master]
  incr index
}
puts [format "SRAM pin channels %.2f um" $channel]

# REGISTER FILE
# On the east edge, pins facing west into the egress logic
foreach macro [macro_instances] {
  set master [$macro getMaster]
  if {[$master getName] eq $regfile_master} {
    set width [to_microns [$master getWidth]]
    set height [to_microns [$master getHeight]]
    set x [expr {$core_x1 - [snap $width $site_width]}]
    set y [expr {$core_y0 + [snap [expr {$regfile_height_share * ($core_side - $height)}] $row_height]}]

    # Its pins are 24 nm wide on its west edge, and the router reaches them
    # cleanly only at some phases of the M5 tracks: with a track 6 nm inside
    # them it left 420 shorts and spacing faults, 18 nm inside 243, and with
    # the next track 36 nm from the edge none. The macro moves west to the
    # nearest place with the set phase.
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set x_dbu [ord::microns_to_dbu $x]
    set inside [ord::microns_to_dbu $regfile_pin_track_inside]
    set placed $x_dbu
    foreach track [$grid getGridX] {
      if {$track - $inside <= $x_dbu} {
        set placed [expr {$track - $inside}]
      }
    }
    set x [ord::dbu_to_microns $placed]
    place_macro -macro_name [$macro getName] -location [list $x $y] \
      -orientation [dict get $macro_orientations $regfile_master]

    # A strip in front of its pins can be kept free of cells. It is soft,
    # because the row end cells beside the halo stand in it.
    if {$regfile_channel > 0} {
      set strip [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu [expr {$x - $regfile_channel}]] [ord::microns_to_dbu $y] \
        [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + $height}]]]
      $strip setSoft
    }

    # The rows west of it end between the last core strap and its halo, and
    # are fed from that strap alone. A clock buffer pair at such a row end
    # read 0.58% of static drop against the 0.5% allowed, so the gap is kept
    # free of cells.
    set strap_x [expr {$core_x0 + $strap_pitch / 2 \
      + floor(($x - $macro_halo - $core_x0 - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
    set row_end [expr {$x - $macro_halo - $site_width - [to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]}]
    set regfile_gap [list [ord::microns_to_dbu [expr {$strap_x + $strap_reach}]] \
      [ord::microns_to_dbu [expr {$y - $macro_halo}]] [ord::microns_to_dbu $row_end] \
      [ord::microns_to_dbu [expr {$y + $height + $macro_halo}]]]
    puts [format "register file at %.3f um, cells kept out from %.3f to %.3f um" $x [expr {$strap_x + $strap_reach}] $row_end]
  }
}

# The gap is blocked once the taps stand, around any tap column that falls
# into it, since a hard blockage over a fixed tap fails detailed placement.
proc block_between_taps {} {
  global regfile_gap tap_master
  lassign $regfile_gap x0 y0 x1 y1
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set from $x0
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {$left > $from} {
      odb::dbBlockage_create [ord::get_db_block] $from $y0 $left $y1
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < $x1} {
    odb::dbBlockage_create [ord::get_db_block] $from $y0 $x1 $y1
  }
  puts [format "register file gap blocked around %d tap columns" [llength $columns]]
}

# PINS
proc stretch_region {side first last} {
  global die_side
  return [format "%s:%.2f-%.2f" $side [expr {$first * $die_side}] [expr {$last * $die_side}]]
}

foreach {side first last patterns} $pin_stretches {
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [stretch_region $side $first $last]
}

# Scan pins go where the flops of their chain's clock domain lie
set chain_plan [scan_chain_plan]
foreach {clock chains} $chain_plan {
  lassign [dict get $scan_pin_stretches $clock] side first last
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] -region [stretch_region $side $first $last]
}

lassign $pin_layers horizontal_layer vertical_layer
place_pin -pin_name $center_pin -layer $vertical_layer \
  -location [list [expr {$die_side / 2}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer

