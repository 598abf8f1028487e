source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_corner_stage 5_2_route $clock_corners

lassign $routing_layers bottom_layer top_layer
lassign $clock_routing_layers clock_bottom_layer clock_top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$clock_top_layer

# Places and masters of the cells, to find what a repair moves
set block [ord::get_db_block]
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Nets whose cells were added, moved or resized lose their wires and are
# routed again.
proc route_again {places} {
  global reports bottom_layer top_layer
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_repair_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set channel [open $reports/5_3_repair_drc.rpt]
  set left [regexp -all {bbox = } [read $channel]]
  close $channel
  if {$left > 0} {
    detailed_route -output_drc $reports/5_3_repair_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
}

# REPAIR ON EXTRACTED WIRES
# The last hold misses, mostly at ports and memory pins, are mended by
# buffers and sizing on the routed design.
set places [cell_places]
extract_for_timing $results/5_2_route.spef
set wide_nets [wide_rule_nets]
if {[llength $wide_nets] > 0} {
  extract_without_rules $results/5_2_route_narrow.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
if {[llength $wide_nets] > 0} {
  read_spef $results/5_2_route_narrow.spef
  puts [format "hold with %d wide nets read at minimum width: %.1f ps" [llength $wide_nets] [sta::worst_slack -min]]
  repair_timing -hold -hold_margin $routed_hold_margin
  read_spef $results/5_2_route.spef
}
# Slew and capacitance on the extracted wires, after the hold buffers, which
# can sit at the far end of a long net. The timer gives a net held constant by
# case analysis no slew, but sign-off checks it, so test_mode's nets are
# repaired with the functional mode's case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
detailed_placement
route_again $places

# SECOND PASS
# Rerouting the repaired nets can move setup by a few picoseconds (the top
# missed by 2.9 ps after one pass), so a miss on the new extraction gets one
# more setup repair with the same margin.
extract_for_timing $results/5_3_repair.spef
if {[sta::worst_slack -max] < 0} {
  puts [format "setup missed by %.1f ps after the reroute, second repair" [expr {-[sta::worst_slack -max]}]]
  set places [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
  detailed_placement
  route_again $places
}

# CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $reports/5_3_repair_drc_final.rpt
set channel [open $reports/5_3_repair_drc_final.rpt]
set left [regexp -all {bbox = } [read $channel]]
close $channel
if {$left > 0} {
  error "$left routing rule violations left after the repair, see $reports/5_3_repair_drc_final.rpt"
}
check_antennas -report_file $reports/5_3_antennas.txt
extract_for_timing $results/5_3_repair.spef
report_stage_timing 5_3_repair

save_stage 5_3_repair
