set design $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/settings/platform.tcl
source $::env(FLOW_DIR)/settings/$design.tcl

lassign [macro_views $macro_masters] macro_lefs macro_libs
set block_lefs {}
foreach block $hardened_blocks {
  lappend block_lefs [file dirname $::env(RESULTS_DIR)]/$block/$block.lef
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {dbu_value} {
  global dbu
  return [expr {double($dbu_value) / $dbu}]
}

# Port patterns follow get_ports, where brackets name bus bits
proc port_matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Input pin through which a cell passes a clock or an enable on
proc passing_input {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    return $clock_pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port that drives a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [passing_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# UTILIZATION
# The outline was sized from the synthesized area; the placed design adds
# scan flops, taps and repair buffers on top.
set channel [open $reports/2_1_floorplan_area.txt]
set sizing [read $channel]
close $channel
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {[dict exists $sizing core_side]} {
  result [expr {abs($core_width - $core_height) < 0.001}] \
    [format "core is square, %.2f by %.2f um" $core_width $core_height]
  result [expr {abs([dict get $sizing core_side] - $core_width) < 0.001}] \
    "core side matches the floorplan sizing"
  set sized [expr {([dict get $sizing cell_area] + [dict get $sizing macro_area]) / ($core_width * $core_height)}]
  result [expr {abs($sized - $core_utilization) <= 0.005}] \
    [format "synthesized cells and memories fill %.1f%% of the core, planned %.1f%%" \
      [expr {100 * $sized}] [expr {100 * $core_utilization}]]
  set core_area [expr {$core_width * $core_height}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPlaced]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {![dict exists $sizing core_side]} {
  # rows leave out the macros, so they count on top of the row area
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set core_area [expr {$core_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
set placed [expr {$placed_area / $core_area}]
result [expr {$placed <= $max_placed_utilization}] \
  [format "placed cells, taps and memories fill %.1f%% of the core, at most %.1f%%" \
    [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set planned [dict get $macro_orientations $master]
  result [expr {[$macro getOrient] eq $planned}] \
    "[$macro getName] ($master) is [$macro getOrient], planned $planned"
  result [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$macro getName] is fixed"
}

# The SRAM band runs along the west edge of the core, with a pin channel east
# of each SRAM.
if {[info exists sram_master]} {
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $sram_master} {
      lappend srams [list [[$macro getBBox] xMin] $macro]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  set band_west [[[lindex $srams 0 1] getBBox] xMin]
  result [expr {$band_west == [$core xMin]}] "SRAM band starts at the west edge of the core"
  set channel_width [expr {($sram_band_width - [llength $srams] * [microns [[[lindex $srams 0 1] getMaster] getWidth]]) / [llength $srams]}]
  for {set i 1} {$i < [llength $srams]} {incr i} {
    set gap [microns [expr {[[[lindex $srams $i 1] getBBox] xMin] - [[[lindex $srams [expr {$i - 1}] 1] getBBox] xMax]}]]
    result [expr {$gap >= $channel_width - 0.06}] \
      [format "pin channel east of %s is %.2f um, planned %.2f" [[lindex $srams [expr {$i - 1}] 1] getName] $gap $channel_width]
  }
}

# L OUTLINE
# The top's die is the box less its north-east quarter: no row lies in the
# notch, partitions sit in the two arms with their channels, and the line
# pins of each partition lie on the notch's inner edges.
if {[dict exists $sizing notch_x]} {
  set notch_x [expr {round([dict get $sizing notch_x] * $dbu)}]
  set notch_y [expr {round([dict get $sizing notch_y] * $dbu)}]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "box is %.3f:1, planned %.1f:1" $ratio $aspect_ratio]
  set notch_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      incr notch_rows
    }
  }
  result [expr {$notch_rows == 0}] "$notch_rows rows in the notch"

  set margin [expr {round(($arm_margin + $row_height) * $dbu)}]
  set port_box {}
  foreach port {0 1 2 3} {
    dict set port_box $port [[$block findInst u_port$port] getBBox]
  }
  result [expr {$notch_x - [[dict get $port_box 0] xMax] <= $margin}] "u_port0 stands next to the notch"
  foreach port {2 3} {
    result [expr {$notch_y - [[dict get $port_box $port] yMax] <= $margin && [[dict get $port_box $port] yMax] <= $notch_y}] \
      "u_port$port has its north edge against the notch"
  }
  foreach {west east} {1 0 2 3} {
    set gap [microns [expr {[[dict get $port_box $east] xMin] - [[dict get $port_box $west] xMax]}]]
    result [expr {$gap >= 0 && $gap <= $partition_channel + 0.001}] \
      [format "channel between u_port%d and u_port%d is %.2f um, at most %.1f" $west $east $gap $partition_channel]
  }

  set slack [expr {round(0.25 * $dbu)}]
  foreach port {0 1 2 3} {
    set misplaced 0
    set count 0
    foreach pattern $line_patterns {
      foreach bterm [$block getBTerms] {
        if {![port_matches [format $pattern $port] [$bterm getName]]} {
          continue
        }
        incr count
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$port < 2} {
          set ok [expr {abs($x - $notch_x) <= $slack && $y >= [[dict get $port_box $port] yMax]}]
        } else {
          set span [dict get $port_box $port]
          set ok [expr {abs($y - $notch_y) <= $slack && $x >= [$span xMin] && $x <= [$span xMax]}]
        }
        if {!$ok} {
          incr misplaced
        }
      }
    }
    set edge [expr {$port < 2 ? "vertical" : "horizontal"}]
    result [expr {$count > 0 && $misplaced == 0}] "$count line pins of port $port on the notch's $edge edge, $misplaced elsewhere"
  }

  # CLOCK GATES
  foreach {gate partition} $east_gates {
    set box [dict get $port_box [string index $partition end]]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[string match "$gate.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs([$box yMin] - $y)}]]
        result [expr {$distance <= $gate_reach}] [format "%s lies %.1f um from the fab_clk pin of %s" $gate $distance $partition]
      }
    }
  }
  foreach gate $hub_gates {
    foreach inst [$block getInsts] {
      if {[string match "$gate.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set distance [microns [expr {abs($x - $notch_x) + abs($y - $notch_y)}]]
        result [expr {$distance <= $hub_reach}] [format "%s lies %.1f um from the inside corner" $gate $distance]
      }
    }
  }
}

# KEEP-OUTS
# No standard cell within the halo of a memory
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside the memories' keep-outs of $macro_halo um"

# PINS
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - 1000} {
        return [list top [expr {double($x - [$die xMin]) / [$die dx]}] [[$box getTechLayer] getName]]
      }
      if {$y <= [$die yMin] + 1000} {
        return [list bottom [expr {double($x - [$die xMin]) / [$die dx]}] [[$box getTechLayer] getName]]
      }
      if {$x <= [$die xMin] + 1000} {
        return [list left [expr {double($y - [$die yMin]) / [$die dy]}] [[$box getTechLayer] getName]]
      }
      return [list right [expr {double($y - [$die yMin]) / [$die dy]}] [[$box getTechLayer] getName]]
    }
  }
  return {none 0 none}
}

proc check_stretch {bterms side first last} {
  set misplaced {}
  foreach bterm $bterms {
    lassign [pin_place $bterm] pin_side share
    if {$pin_side ne $side || $share < $first - 0.001 || $share > $last + 0.001} {
      lappend misplaced [$bterm getName]
    }
  }
  return $misplaced
}

foreach {side first last patterns} $pin_stretches {
  set bterms {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[port_matches $pattern [$bterm getName]]} {
        lappend bterms $bterm
        break
      }
    }
  }
  set misplaced [check_stretch $bterms $side $first $last]
  result [expr {[llength $bterms] > 0 && [llength $misplaced] == 0}] \
    "[llength $bterms] pins of $patterns on the $side edge from $first to $last, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"
}
lassign [pin_place [$block findBTerm $center_pin]] side share
result [expr {$side eq "bottom" && abs($share - 0.5) < 0.01}] \
  [format "%s at %.3f of the %s edge" $center_pin $share $side]

set high_pins {}
lassign $routing_layers bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [lindex [pin_place $bterm] 2]
  if {$layer ne "none" && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high_pins [$bterm getName]
  }
}
result [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer [lrange $high_pins 0 4]"

# ROUTING LAYERS
# The routing layers of the flow and the top of the grid agree with the
# locked limits.
set channel [open $::env(LIMITS_FILE)]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
result [expr {$top_layer eq $limit_layer}] "flow routes to $top_layer, limit $limit_layer"
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $grid_top} {
        set grid_top [$layer getRoutingLevel]
      }
    }
  }
}
result [expr {$grid_top == [[[ord::get_db_tech] findLayer $grid_pin_layer] getRoutingLevel]}] \
  "power grid ends on $grid_pin_layer"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq [list $grid_pin_layer]}] "$supply pins on $layers, planned $grid_pin_layer"
}

# SCAN CHAINS
# The next scan flop of a chain, or the port that ends it, found from a net
# through the buffers and inverters that repair may have put in
proc chain_successor {net} {
  set nets [list $net]
  set ports {}
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst ""]
        }
        # Repair also uses the clock inverters (CKINVDC) on data nets
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  set scan_ports [lsearch -all -inline $ports {scan_out*}]
  if {[llength $scan_ports] > 0} {
    return [list NULL [lindex $scan_ports 0]]
  }
  return [list NULL [lindex $ports 0]]
}

# Each chain is traced from its scan_in port, flop by flop through SI and QN,
# to its scan_out port.
set chain_flops 0
set chain_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result 0 "chain $chain has scan ports"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set clocks {}
  set ends ""
  while {[llength $flops] <= 20 * $scan_chain_limit} {
    lassign [chain_successor $net] next ends
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    lappend clocks [source_port [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  incr chain_count
  incr chain_flops [llength $flops]
  result [expr {[llength $clocks] == 1}] "chain $chain is clocked by $clocks"
  result [expr {[llength $flops] > 0 && [llength $flops] <= $scan_chain_limit}] \
    "chain $chain has [llength $flops] flops, at most $scan_chain_limit"
  result [expr {$ends eq "scan_out\[$chain\]"}] "chain $chain ends at $ends"
  if {[llength $clocks] == 1 && [info exists scan_pin_stretches] && [dict exists $scan_pin_stretches $clocks]} {
    lassign [dict get $scan_pin_stretches $clocks] side first last
    set misplaced [check_stretch [list $scan_in $scan_out] $side $first $last]
    result [expr {[llength $misplaced] == 0}] \
      "scan pins of chain $chain on the $side edge from $first to $last, where $clocks logic lies"
  }
  if {[llength $flops] > 0} {
    set last [[lindex $flops end] getName]
    result [expr {![string match $sync_first_stage_pattern $last]}] \
      "chain $chain does not end on a synchronizer's first stage ($last)"
  }
}
result [expr {$chain_count == $scan_chain_count}] "$chain_count chains, planned $scan_chain_count"

set scan_flops 0
set unstitched 0
set enable_faults 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
    }
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr enable_faults
    }
  }
}
result [expr {$chain_flops == $scan_flops && $unstitched == 0}] \
  "$chain_flops of $scan_flops scan flops are in chains, $unstitched unstitched"
result [expr {$enable_faults == 0}] "$enable_faults scan enables not fed from scan_en"

# The scan enable reaches its flops through a buffer tree
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result [expr {$enable_loads <= 32}] "scan_en drives $enable_loads loads at the port"

if {$failures > 0} {
  error "$failures floorplan and scan checks failed"
}
