source $flow_dir/settings/${design}_route.tcl

# From the clock tree on, stages time the slow and the fast corner together,
# so that repair sees hold at the fast corner. The memories have one typical
# view, read into both.
# The kit has two releases of some fast-corner libraries; the first one
# listed, of the same release as the slow corner's, is read.
proc corner_liberty {corner} {
  set files {}
  set groups {}
  foreach file [cell_liberty $corner] {
    regsub {_nldm_.*$} [file tail $file] {} group
    if {$group ni $groups} {
      lappend groups $group
      lappend files $file
    }
  }
  return $files
}

proc read_corner_libraries {corners} {
  global macro_masters
  lassign [macro_views $macro_masters] macro_lefs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    lassign [block_views $corner] block_lefs block_libs
    foreach lib [concat [corner_liberty $corner] $macro_libs $block_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corner_stage {stage corners} {
  global results
  read_corner_libraries $corners
  read_db $results/$stage.odb
  set ::clock_tree_built 1
  read_late_constraints
  set_propagated_clock [all_clocks]
}

# As read_constraints, except for one warning that the first timing update
# gives with the fast corner loaded: the kit's later release of the fast RVT
# library lacks an arc group of four XOR and XNOR cells (STA-1122).
proc read_late_constraints {} {
  global rc_script layout_dont_use
  tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages] {
    if {![regexp {STA-1122.*_nldm_250407/X(N)?OR2x[12]_ASAP7_75t_R A to Y} $line]} {
      lappend warnings $line
    }
  }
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

# MEMORY CLOCK PINS
# The tree builder puts memories on a macro tree of their own, clocked apart
# from the registers that talk to them. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
proc detach_memory_clocks {} {
  set detached {}
  foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] ni $::macro_masters} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
        lappend detached [list [$macro getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Leaf nets of the tree below a net: nets that drive no buffer. The tree is
# built of buffers alone, so every leaf has the phase of the net.
proc tree_leaves {net} {
  set leaves {}
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set drives_tree 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    }
  }
  if {!$drives_tree} {
    lappend leaves $net
  }
  return $leaves
}

# A leaf that also feeds clock gates is timed early by the tree, to make up
# for the gates' delay, so only leaves of registers alone take a memory.
proc clocks_registers_only {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    if {[$master isSequential]} {
      incr registers
    }
  }
  return [expr {$registers > 0}]
}

# Each memory clock pin gets a buffer of its own, a copy of the nearest
# register-only leaf's buffer on the same input net, so that it arrives with
# those registers without loading their leaf.
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  set index 0
  foreach item $detached {
    lassign $item inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    set best_registers_only 0
    foreach leaf [tree_leaves [$block findNet $net_name]] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL" || [string match memory_clock_* [[$driver getInst] getName]]} {
        continue
      }
      set registers_only [clocks_registers_only $leaf]
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $registers_only > $best_registers_only
          || ($registers_only == $best_registers_only && $distance < $best_distance)} {
        set best $driver
        set best_distance $distance
        set best_registers_only $registers_only
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for $inst_name/$pin_name"
    }
    # Where every register of the net sits behind a clock gate, the memory
    # takes a leaf of gates and arrives a gate delay before those registers;
    # hold repair covers its inputs.
    if {!$best_registers_only} {
      puts "clock of $inst_name/$pin_name: no leaf of registers alone, a leaf of clock gates serves"
    }
    set leaf_buffer [$best getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name memory_clock_$index
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts "clock of $inst_name/$pin_name from $name, beside [$leaf_buffer getName] [format %.1f [to_microns $best_distance]] um away"
    incr index
  }
}

# Once the port delays take a reference pin, the timer lists an input port
# that drives nothing as an unconstrained endpoint. Such ports (unused bits of
# a bus) have nothing to time, so only they are taken off the list.
proc check_constrained_late {stage} {
  global reports
  set report $reports/${stage}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set faults {}
  set unloaded {}
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $name]
        || [string match {\[INFO *} $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
      lappend unloaded $name
      continue
    }
    if {$name ne ""} {
      lappend faults $line
    }
  }
  if {[llength $unloaded] > 0} {
    puts "inputs without a load, not timed: $unloaded"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 40] \n]
    error "unconstrained or unclocked paths, see $report"
  }
}

# Extracted parasitics reach the timer through a SPEF file
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# WIDE WIRES AS SIGN-OFF READS THEM
# Sign-off's extraction gives the wires of a non-default rule the resistance
# and capacitance of minimum-width ones: 2,371 ohm and 20.1 fF on one trunk
# net of top-route-20, where this tool gives 719 ohm and 36.8 fF, and 2,539
# ohm and 20.3 fF from a DEF whose nets name no rule. So a level with wide
# wires is also extracted from such a copy of its DEF, by a second run of
# this tool, and its hold is repaired on both extractions.
proc wide_rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    foreach layer_rule [$rule getLayerRules] {
      if {[$layer_rule getWidth] > [[$layer_rule getLayer] getWidth]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc extract_without_rules {spef} {
  set def [file rootname $spef].def
  write_def $def.full
  set in [open $def.full]
  set out [open $def w]
  while {[gets $in line] >= 0} {
    puts $out [regsub { \+ NONDEFAULTRULE \S+$} $line {}]
  }
  close $in
  close $out
  file delete $def.full
  set ::env(NARROW_DEF) $def
  set ::env(NARROW_SPEF) $spef
  exec [info nameofexecutable] -exit $::env(FLOW_DIR)/extract_narrow.tcl >& [file rootname $spef].log
  file delete $def
}
