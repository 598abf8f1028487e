source $::env(FLOW_DIR)/common.tcl

open_stage 2_1_floorplan

# SCAN FLOPS
# A flop that has a scan twin is rebuilt as that twin under its own name. The
# twin has the same inverted output, so the function is unchanged while
# scan_en is low. Scan inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set masters {}
foreach {plain scan} $scan_flop_map {
  dict set masters $plain [[ord::get_db] findMaster $scan]
}

set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $masters $plain]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block [dict get $masters $plain] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops"

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Each one is
# joined to scan_en here, so that every register behind it shifts, while
# capture and test mode keep the functional enable.
set joined 0
foreach inst [$block getInsts] {
  if {![string match $local_clock_gate [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq "NULL" || [$tie_net getName] eq [$scan_enable getName]} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "scan: $joined inferred clock gates take scan_en at their test enable"

# Flops without a scan twin, such as the reset synchronizers
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {![$master isBlock] && ![string match SDF* [$master getName]]} {
      puts "scan: [get_full_name $cell] ([get_property $cell ref_name]) stays out of the chains"
    }
  }
}

save_stage 2_2_scan_replace
