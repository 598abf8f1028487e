set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_dir $::env(FLOW_DIR)

source $flow_dir/settings/platform.tcl
source $flow_dir/settings/$design.tcl

set_thread_count $::env(THREADS)

# VIEWS
# Hardened partitions come as the abstract and timing model that their own
# flow wrote beside their checkpoints.
proc block_views {corner} {
  global hardened_blocks results corner_tags
  set tag [dict get $corner_tags $corner]
  set lefs {}
  set libs {}
  foreach block $hardened_blocks {
    lappend lefs [file dirname $results]/$block/$block.lef
    lappend libs [file dirname $results]/$block/${block}_$tag.lib
  }
  return [list $lefs $libs]
}

proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_libraries 1
}

proc read_libraries {{with_lef 0} {corner slow}} {
  global macro_masters
  lassign [macro_views $macro_masters] macro_lefs macro_libs
  lassign [block_views $corner] block_lefs block_libs
  if {$with_lef} {
    foreach lef [concat $macro_lefs $block_lefs] {
      read_lef $lef
    }
  }
  foreach lib [concat [cell_liberty $corner] $macro_libs $block_libs] {
    read_liberty $lib
  }
}

# CHECKPOINTS
proc open_stage {stage {corner slow}} {
  global results
  read_libraries 0 $corner
  read_db $results/$stage.odb
  read_constraints
}

proc save_stage {stage {with_def 0}} {
  global results
  write_db $results/$stage.odb
  if {$with_def} {
    write_def $results/$stage.def
  }
}

# CONSTRAINTS
# Any warning while the constraints are read stops the flow: it is most
# often a name that matches nothing.
proc read_constraints {} {
  global rc_script layout_dont_use
  tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    puts [join $warnings \n]
    error "the constraints have [llength $warnings] warnings"
  }
  if {[info commands flow_constraints] ne ""} {
    flow_constraints
  }
  source $rc_script
  set_dont_use $layout_dont_use
}

proc check_constrained {stage} {
  global reports
  set report $reports/${stage}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts [string range $text 0 2000]
    error "unconstrained or unclocked paths, see $report"
  }
}

# SUPPLIES
# Every supply pin of every instance must be on a supply net.
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr open_pins
          if {$open_pins <= 20} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
  }
}

# MACROS
# Each memory is fixed inside the core, on the placement grid, in its planned
# orientation and clear of every other memory.
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command compare_names $macros]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [macro_instances]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    set master [[$macro getMaster] getName]
    if {[dict exists $orientations $master]
        && [$macro getOrient] ne [dict get $orientations $master]} {
      lappend faults "$name is [$macro getOrient], planned [dict get $orientations $master]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "illegal macro placement"
  }
}

# SCAN
# Flops of one clock that have or are a scan twin
proc scan_flops_of {clock} {
  global scan_flop_map scan_flop_pattern
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set master [get_property $cell ref_name]
    if {[dict exists $scan_flop_map $master] || [string match $scan_flop_pattern $master]} {
      lappend flops $cell
    }
  }
  return $flops
}

# Each clock domain gets the fewest chains that keep its chains within the
# limit, and each chain left over goes to the domain with the longest chains.
# The result maps each clock to its chain numbers.
proc scan_chain_plan {} {
  global scan_chain_count scan_chain_limit
  set counts {}
  foreach clock [all_clocks] {
    set count [llength [scan_flops_of $clock]]
    if {$count > 0} {
      dict set counts [get_name $clock] $count
    }
  }

  set chains {}
  set used 0
  dict for {clock count} $counts {
    set needed [expr {int(ceil(double($count) / $scan_chain_limit))}]
    dict set chains $clock $needed
    incr used $needed
  }
  if {$used > $scan_chain_count} {
    error "$used chains are needed for $counts flops, $scan_chain_count are planned"
  }
  while {$used < $scan_chain_count} {
    set longest ""
    set length 0.0
    dict for {clock count} $counts {
      set mean [expr {double($count) / [dict get $chains $clock]}]
      if {$mean > $length} {
        set longest $clock
        set length $mean
      }
    }
    dict incr chains $longest
    incr used
  }

  set plan {}
  set next 0
  dict for {clock count} $chains {
    set numbers {}
    for {set i 0} {$i < $count} {incr i} {
      lappend numbers $next
      incr next
    }
    dict set plan $clock $numbers
    puts "scan: [dict get $counts $clock] flops of $clock in chains $numbers"
  }
  return $plan
}

# UNITS
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {microns pitch} {
  return [expr {round($microns / $pitch) * $pitch}]
}

# TIMING
proc report_stage_timing {stage} {
  global reports
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup.txt
  report_tns > $reports/${stage}_tns.txt
  set summary {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {$path ne ""} {
      lappend summary [format "%-8s setup slack %9.1f ps" $name [get_property $path slack]]
    }
  }
  lappend summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
  set channel [open $reports/${stage}_summary.txt w]
  puts $channel [join $summary \n]
  close $channel
  puts [join $summary \n]
}
