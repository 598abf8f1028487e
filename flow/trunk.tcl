source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_libraries $clock_corners
read_db $results/3_place.odb
read_late_constraints

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

set block [ord::get_db_block]
set trunk_cells {}
set trunk_nets {}

# SITES
# A site is a point in microns inside the core and clear of every macro and
# its halo. A point on a macro moves to the nearest edge of the macro's halo.
set core [$block getCoreArea]
proc clear_site {x y} {
  global core macro_halo row_height
  set margin [expr {$macro_halo + $row_height}]
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    set x0 [expr {[to_microns [$box xMin]] - $margin}]
    set y0 [expr {[to_microns [$box yMin]] - $margin}]
    set x1 [expr {[to_microns [$box xMax]] + $margin}]
    set y1 [expr {[to_microns [$box yMax]] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [to_microns [$core xMin]] + $row_height), [to_microns [$core xMax]] - $row_height)}]
  set y [expr {min(max($y, [to_microns [$core yMin]] + $row_height), [to_microns [$core yMax]] - $row_height)}]
  return [list $x $y]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [to_microns $x] [to_microns $y]]
}

# BUFFERS
# Each trunk buffer drives a net of its own; the caller connects the loads.
proc add_trunk_buffer {name input x y {master ""}} {
  global block trunk_buffer trunk_cells trunk_nets
  if {$master eq ""} {
    set master $trunk_buffer
  }
  lassign [clear_site $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

# Buffers along an L-shaped way from one point to another, the leg along
# the first axis first, at most trunk_segment apart, the last one at the end
proc add_trunk_path {name input from to first} {
  global trunk_segment
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$first eq "x"} {
      set leg [expr {min($along, abs($dx))}]
      set x [expr {$x0 + ($dx < 0 ? -$leg : $leg)}]
      set rest [expr {$along - $leg}]
      set y [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]
    } else {
      set leg [expr {min($along, abs($dy))}]
      set y [expr {$y0 + ($dy < 0 ? -$leg : $leg)}]
      set rest [expr {$along - $leg}]
      set x [expr {$x0 + ($dx < 0 ? -$rest : $rest)}]
    }
    set net [add_trunk_buffer ${name}_$i $net $x $y]
  }
  return $net
}

# The given cells are legalized with the rest and then fixed, so that later
# legalization leaves them be.
proc settle {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

proc gate_instance {gate} {
  global block
  set cells [get_cells -hierarchical "$gate.*" -filter "ref_name =~ ICG*"]
  if {[llength $cells] != 1} {
    error "clock gate $gate not found"
  }
  return [$block findInst [get_full_name $cells]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# SINKS
# The trunk clock's loads are the regional gates and the level's ungated
# registers (and any local gate among them), found on the net of its pin.
set root_net [[$block findBTerm $trunk_clock] getNet]
set regional {}
foreach gate [concat [dict keys $east_gates] $hub_gates] {
  dict set regional $gate [gate_instance $gate]
}
set regional_names [lmap inst [dict values $regional] {$inst getName}]
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $regional_names} {
    lappend ungated $iterm
  }
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
puts "trunk: [dict size $regional] regional gates, [llength $ungated] ungated loads"

# Partition pin that a gate drives, on the gate's own net
proc partition_pin {gate_inst} {
  global hardened_blocks
  foreach iterm [[[output_of $gate_inst] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} {
      return $iterm
    }
  }
  return ""
}

# ROOT
# The root buffer stands at the clock pin on the south edge.
set pin_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
set root_site [list [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set root [add_trunk_buffer trunk_root $root_net {*}$root_site]
set root_site [clear_site {*}$root_site]

# EAST BRANCH
# East along the south strip to a split between the two east gates, then a
# leg of equal length to each gate.
set east_sites {}
foreach gate [dict keys $east_gates] {
  lappend east_sites [location_of [[dict get $regional $gate] findITerm CLK]]
}
set split_x [expr {([lindex $east_sites 0 0] + [lindex $east_sites 1 0]) / 2}]
set split_y [expr {min([lindex $east_sites 0 1], [lindex $east_sites 1 1]) - 2 * $row_height}]
set east [add_trunk_path trunk_east $root $root_site [list $split_x $split_y] x]
foreach gate [dict keys $east_gates] site $east_sites {
  set net [add_trunk_path trunk_east_$gate $east [list $split_x $split_y] $site x]
  [[dict get $regional $gate] findITerm CLK] connect $net
}

# NORTH BRANCH
# North to the hub buffer beside the hub gates, which drives all six.
set hub_x 0.0
set hub_y 0.0
foreach gate $hub_gates {
  lassign [location_of [[dict get $regional $gate] findITerm CLK]] x y
  set hub_x [expr {$hub_x + $x / [llength $hub_gates]}]
  set hub_y [expr {$hub_y + $y / [llength $hub_gates]}]
}
set hub [add_trunk_path trunk_north $root $root_site [list $hub_x $hub_y] y]
foreach gate $hub_gates {
  [[dict get $regional $gate] findITerm CLK] connect $hub
}

# PARTITION PINS AND GATE TAPS
# A port gate drives a buffer beside it for its partition pin and, if it
# clocks registers of this level too, a tap buffer beside it for those. The
# pin of an east gate lies just above the gate. A hub gate's pin is reached
# by a path north and then along the strip under the partitions, to a buffer
# just south of the pin. A pair gate's own net is a tree root.
set tree_roots {}
set partition_pins {}
foreach gate [concat [dict keys $east_gates] $hub_gates] {
  set inst [dict get $regional $gate]
  set gate_net [[output_of $inst] getNet]
  set pin [partition_pin $inst]
  if {$pin eq ""} {
    lappend tree_roots [output_of $inst]
    continue
  }
  dict set partition_pins $gate $pin
  set others {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      if {$iterm ne $pin} {
        lappend others $iterm
      }
    }
  }
  lappend trunk_nets $gate_net
  set gate_site [location_of [output_of $inst]]
  if {[llength $others] > 0} {
    set tap_net [add_trunk_buffer trunk_${gate}_tap $gate_net {*}$gate_site]
    foreach iterm $others {
      $iterm connect $tap_net
    }
    lappend tree_roots [$tap_net getFirstOutput]
  }
  set net [add_trunk_buffer trunk_${gate}_0 $gate_net {*}$gate_site]
  if {$gate in $hub_gates} {
    lassign [location_of $pin] x y
    set net [add_trunk_path trunk_$gate $net $gate_site [list $x [expr {$y - $trunk_pin_clearance}]] y]
  }
  $pin connect $net
}

# UNGATED TAP
# The ungated registers lie along the south strip around the root, and they
# need the most delay of all trees, so their tap buffer stands beside the
# root and the tree builder spreads them from there.
set tap [add_trunk_buffer trunk_tap $root {*}$root_site]
foreach iterm $ungated {
  $iterm connect $tap
}
lappend tree_roots [$tap getFirstOutput]
lappend trunk_nets $root_net
set tree_nets [lmap iterm $tree_roots {$iterm getNet}]
set trunk_nets [lmap net $trunk_nets {if {$net in $tree_nets} continue; set net}]

# RULES
# Trunk wires run on the top clock layers, wide and spaced apart.
create_ndr -name trunk_rule -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach net $trunk_nets {
  assign_ndr -ndr trunk_rule -net [$net getName]
}
settle $trunk_cells

# SPREAD LOCAL GATES
# A local gate that gets no tree drives its flops over its own wire, and
# where synthesis gave one enable to flops that placement spread apart, the
# far ones see a slow edge: 66.5 ps at TT over a span of 153 um on
# top-route-20, against sign-off's 60 ps. Such a gate is copied, and each
# copy, placed among its share of the flops, drives only those. Every copy
# is a sink of the tree above, as the gate was.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# Halves along the longer side until every group spans local_gate_span or less
proc sink_groups {iterms} {
  lassign [sink_span $iterms] width height
  if {$width + $height <= $::local_gate_span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [location_of $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 $half-1]] [sink_groups [lrange $sorted $half end]]]
}

set gate_copies {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $regional_names} {
    continue
  }
  set gated [[output_of $inst] getNet]
  set sinks [lmap iterm [$gated getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {[llength $sinks] > $local_gate_tree_sinks} {
    continue
  }
  set groups [sink_groups $sinks]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name [$inst getName]_copy$copy
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [output_of $twin] connect $net
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [location_of $iterm] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $group]}]
      set y [expr {$y + $sink_y / [llength $group]}]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [clear_site $x $y] x y
    $twin setLocation [to_dbu $x] [to_dbu $y]
    $twin setPlacementStatus PLACED
    lappend gate_copies $twin
  }
}
puts "local gates: [llength $gate_copies] copies added for flops spread over more than $local_gate_span um"
global_connect
detailed_placement

# TREES BELOW THE TRUNK
# The tree builder gets every net below the tree roots and the pins of the
# other clocks. A net behind a local gate gets a tree only if it is listed,
# and a listed one starts from a root buffer of its own that the tree above
# does not balance: with every gated net listed, the flops behind the gates
# came 60 to 140 ps after the others. So a local gate that drives a few flops
# drives them itself, as a sink of the tree above, and only larger gated nets
# are listed.
proc nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[output_of $inst] getNet]
      if {[llength [$gated getITerms]] > $::local_gate_tree_sinks + 1} {
        lappend nets {*}[nets_below $gated]
      }
    }
  }
  return $nets
}

set clock_nets {}
foreach net $tree_nets {
  lappend clock_nets {*}[nets_below $net]
}
foreach clock [all_clocks] {
  if {[get_name $clock] ne $trunk_clock} {
    foreach source [get_property $clock sources] {
      lappend clock_nets [[$block findBTerm [get_name $source]] getNet]
    }
  }
}
set detached [detach_memory_clocks]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -clk_nets [lmap net $clock_nets {$net getName}]
attach_memory_clocks $detached
set_propagated_clock [all_clocks]

# BALANCE
# Arrivals are taken without derates, late at the slow corner and early at
# the fast one. A tree below a root adds its own latency as the flow
# estimates it, taken at the middle of its spread. The estimate prices the
# trunk's wide wires from their layers' values, which M6 and M7 take from
# trunk_layer_rc while the trunk is timed.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc arrivals {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc tree_arrivals {root latency} {
  return [lmap time [arrivals $root] delay $latency {expr {$time + $delay}}]
}

proc trunk_estimate {} {
  global trunk_layer_rc
  foreach {layer resistance capacitance} $trunk_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
}

proc flow_estimate {} {
  global rc_script
  source $rc_script
  estimate_parasitics -placement
}

unset_timing_derate
flow_estimate
set tree_latency {}
foreach root $tree_roots {
  set slow {}
  set fast {}
  foreach sink [clock_sinks [$root getNet]] {
    lassign [arrivals $sink] late early
    lappend slow $late
    lappend fast $early
  }
  lassign [arrivals $root] late early
  dict set tree_latency $root [list \
    [expr {([tcl::mathfunc::min {*}$slow] + [tcl::mathfunc::max {*}$slow]) / 2 - $late}] \
    [expr {([tcl::mathfunc::min {*}$fast] + [tcl::mathfunc::max {*}$fast]) / 2 - $early}]]
}

# Each branch: the pin that its delay goes in front of, and the arrivals at
# both corners that it sets
set branches {}
dict for {gate pin} $partition_pins {
  dict set branches partition_$gate [list [[dict get $regional $gate] findITerm CLK] [list arrivals $pin]]
}
foreach root $tree_roots {
  set inst [$root getInst]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  lassign [dict get $tree_latency $root] slow fast
  dict set branches tree_[string map {. _} [$inst getName]] [list $input \
    [list tree_arrivals $root [list $slow $fast]]]
}

# SIZES
# Each trunk buffer on the way to a gate or partition pin takes the size
# that gives the earliest arrivals at the ends below it.
trunk_estimate
set ends {}
dict for {name branch} $branches {
  lappend ends [lindex $branch 1]
}
proc end_sum {} {
  global ends
  set sum 0.0
  foreach measure $ends {
    set sum [expr {$sum + [lindex [eval $measure] 0]}]
  }
  return $sum
}
foreach inst $trunk_cells {
  if {[string match *_tap* [$inst getName]]} {
    continue
  }
  set best [list [end_sum] [[$inst getMaster] getName]]
  foreach master $trunk_buffer_sizes {
    $inst swapMaster [[ord::get_db] findMaster $master]
    trunk_estimate
    if {[end_sum] < [lindex $best 0]} {
      set best [list [end_sum] $master]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
settle $trunk_cells

# DELAYS
# The partition pins are brought to the latest of them, and every tree's
# middle to that time plus the trunk_leaf_offset of the corner, by delay
# buffers in front of a gate or tap buffer. The slow corner sets the count,
# and the last two buffers then take the sizes that come nearest at both
# corners, since one buffer is 18 ps or more. A branch's buffers are fixed
# once it is in time, so that the next branch's legalization leaves them be.
# Buffers added for one branch still change the load on others, so every
# branch is measured again and mended, up to three rounds.
proc branch_error {name branch} {
  global targets
  set target [dict get $targets [expr {[string match partition_* $name] ? "pin" : "tree"}]]
  lassign [eval [lindex $branch 1]] slow fast
  return [list [expr {[lindex $target 0] - $slow}] [expr {[lindex $target 1] - $fast}]]
}

proc error_cost {error} {
  lassign $error slow fast
  return [expr {abs($slow) + 0.5 * abs($fast)}]
}

proc remove_delay {inst} {
  global block trunk_cells trunk_nets
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $output]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

trunk_estimate
set pin_times {0.0 0.0}
set tree_times {0.0 0.0}
dict for {name branch} $branches {
  set planned [eval [lindex $branch 1]]
  puts [format "trunk: %s at %.1f ps slow, %.1f ps fast before delays" $name {*}$planned]
  if {[string match partition_* $name]} {
    set pin_times [lmap time $pin_times new $planned {expr {max($time, $new)}}]
  } else {
    set tree_times [lmap time $tree_times new $planned {expr {max($time, $new)}}]
  }
}
set pin_times [lmap time $pin_times tree $tree_times offset $trunk_leaf_offset {
  expr {max($time, $tree - $offset)}
}]
set targets [dict create pin $pin_times tree [lmap time $pin_times offset $trunk_leaf_offset {
  expr {$time + $offset}
}]]
puts [format "trunk: partition pins aimed at %.1f and %.1f ps, tree middles at %.1f and %.1f ps" \
  {*}$pin_times {*}[dict get $targets tree]]

set branch_delays {}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name branch} $branches {
    set pin [lindex $branch 0]
    set last ""
    if {[dict exists $branch_delays $name]} {
      set last [lindex [dict get $branch_delays $name] end]
    }
    if {$last ne "" && [lindex [branch_error $name $branch] 0] < -$trunk_tolerance} {
      dict set branch_delays $name [lrange [dict get $branch_delays $name] 0 end-1]
      remove_delay $last
      set last ""
      incr changed
      trunk_estimate
    }
    while {[lindex [branch_error $name $branch] 0] > $trunk_tolerance} {
      set count [expr {[dict exists $branch_delays $name] ? [llength [dict get $branch_delays $name]] : 0}]
      set net [add_trunk_buffer trunk_delay_${name}_${round}_$count [$pin getNet] \
        {*}[location_of $pin] [lindex $trunk_delay_buffers 0]]
      $pin disconnect
      $pin connect $net
      set last [lindex $trunk_cells end]
      dict lappend branch_delays $name $last
      incr changed
      detailed_placement
      trunk_estimate
    }
    if {$last ne ""} {
      set chain [dict get $branch_delays $name]
      foreach inst [lrange $chain end-1 end] {
        set best [list [error_cost [branch_error $name $branch]] [[$inst getMaster] getName]]
        foreach master $trunk_delay_buffers {
          $inst swapMaster [[ord::get_db] findMaster $master]
          trunk_estimate
          set cost [error_cost [branch_error $name $branch]]
          if {$cost < [lindex $best 0]} {
            set best [list $cost $master]
          }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        trunk_estimate
      }
      settle $chain
      trunk_estimate
    }
    puts [format "trunk: round %d, %s at %+.1f ps slow, %+.1f ps fast from its aim" \
      $round $name {*}[lmap error [branch_error $name $branch] {expr {-$error}}]]
  }
  if {$changed == 0} {
    break
  }
}
set delay_cells [concat {*}[dict values $branch_delays]]
puts "trunk: [llength $delay_cells] delay buffers"
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch [lmap net $trunk_nets {$net getName}]
settle $trunk_cells

# PLANNED ARRIVALS
trunk_estimate
set channel [open $reports/4_cts_trunk.txt w]
puts $channel [format "%-40s %10s %10s %10s %10s" pin "slow ps" "fast ps" "tree slow" "tree fast"]
proc planned_row {channel name iterm {latency {}}} {
  set times [arrivals $iterm]
  if {$latency eq ""} {
    puts $channel [format "%-40s %10.1f %10.1f" $name {*}$times]
  } else {
    puts $channel [format "%-40s %10.1f %10.1f %10.1f %10.1f" $name {*}$times \
      {*}[tree_arrivals $iterm $latency]]
  }
}
foreach gate [concat [dict keys $east_gates] $hub_gates] {
  set inst [dict get $regional $gate]
  planned_row $channel $gate/CLK [$inst findITerm CLK]
  planned_row $channel $gate/GCLK [output_of $inst]
}
dict for {gate pin} $partition_pins {
  planned_row $channel [[$pin getInst] getName]/[[$pin getMTerm] getName] $pin
}
foreach root $tree_roots {
  planned_row $channel [[$root getInst] getName]/[[$root getMTerm] getName] $root [dict get $tree_latency $root]
}
foreach inst $trunk_cells {
  planned_row $channel "[$inst getName] [[$inst getMaster] getName]" [$inst findITerm Y]
}
close $channel
flow_estimate

# The port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_late_constraints
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# CHECKS
check_supplies
check_constrained_late 4_cts

estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew > $reports/4_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
tee -file $reports/4_cts_cells.txt -quiet [list report_cell_usage]
report_design_area

write_verilog $results/4_cts.v
save_stage 4_cts 1
