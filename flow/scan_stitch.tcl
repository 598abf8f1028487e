source $::env(FLOW_DIR)/common.tcl

open_stage 3_1_global_place

# CHAIN ORDER
# The flops of one clock domain are taken in strips across the core, west to
# east and back, starting at the edge where the domain's scan pins lie, and
# cut into that domain's chains of equal length.
proc sweep_order {flops from_top} {
  global scan_strip_height
  set strip [to_dbu $scan_strip_height]
  set top [[[ord::get_db_block] getDieArea] yMax]
  set keyed {}
  foreach flop $flops {
    set inst [[ord::get_db_block] findInst [get_full_name $flop]]
    lassign [$inst getLocation] x y
    set row [expr {($from_top ? $top - $y : $y) / $strip}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set plan [scan_chain_plan]
dict for {clock chains} $plan {
  set from_top [expr {[info exists scan_pin_stretches] && [dict exists $scan_pin_stretches $clock]
    && [lindex [dict get $scan_pin_stretches $clock] 0] eq "top"}]
  set flops [sweep_order [scan_flops_of $clock] $from_top]
  set count [llength $chains]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # A chain must not end on the first stage of a synchronizer, whose output
    # would then reach a port directly. The nearest other flop ends it instead.
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![string match $sync_first_stage_pattern [[lindex $members $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

    # SI of the first flop from scan_in, each next SI from the flop before
    [[lindex $members 0] findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set i 1} {$i < [llength $members]} {incr i} {
      [[lindex $members $i] findITerm SI] connect [net_of [lindex $members [expr {$i - 1}]] QN]
    }

    # scan_out through a buffer beside the last flop; the constant that the
    # RTL ties to the port goes
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
    }
    set tail [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [net_of $tail QN]
    [$buffer findITerm Y] connect $out_net
    lassign [$tail getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain of $clock, [llength $members] flops, [[lindex $members 0] getName] to [$tail getName]"
  }
}

# Tie cells left without a load by the scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

save_stage 3_2_scan_stitch
