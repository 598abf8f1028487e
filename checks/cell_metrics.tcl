source [file join [file dirname [info script]] metrics_common.tcl]

open_report metrics_cells
read_stage slow
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(METRICS_DEF)]]
note "$design at $stage"

# CLOCK TRACE
# Each clock net is followed back through buffers, inverters and clock gates
# to its port. A cell with more than one data input in a clock path stops the
# trace, and the pin then counts as unresolved.
set regional_gates {}
if {[info exists hub_gates]} {
  set regional_gates [concat [dict keys $east_gates] $hub_gates]
}
set traced [dict create]

proc regional_gate {inst} {
  global regional_gates
  foreach gate $regional_gates {
    if {[string match "$gate.*" [$inst getName]] || [string match "$gate/*" [$inst getName]]} {
      return $gate
    }
  }
  return ""
}

proc trace_clock {net} {
  global traced
  set path {}
  set found ""
  for {set depth 0} {$depth < 100} {incr depth} {
    set key [$net getName]
    if {[dict exists $traced $key]} {
      set found [dict get $traced $key]
      break
    }
    lappend path $key
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set found [list $port {}]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set found {"" {}}
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        set found {"" {}}
        break
      }
      set input [lindex $inputs 0]
    }
    if {[$input getNet] eq "NULL"} {
      set found {"" {}}
      break
    }
    set gate [regional_gate $inst]
    if {$gate ne ""} {
      lappend path [list gate $gate]
    }
    set net [$input getNet]
  }
  if {$found eq ""} {
    set found {"" {}}
  }

  # Walking back down, each net takes the gates found below it
  lassign $found port gates
  foreach step [lreverse $path] {
    if {[lindex $step 0] eq "gate"} {
      set gates [linsert $gates 0 [lindex $step 1]]
    } else {
      dict set traced $step [list $port $gates]
    }
  }
  return [list $port $gates]
}

# REGISTERS
# Flops only: memories and hardened partitions are counted apart.
set flops 0
set clocked [dict create]
set behind [dict create]
set unresolved {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    error "register $name not found in the DEF"
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  if {[$iterm getNet] eq "NULL"} {
    lappend unresolved $name
    continue
  }
  lassign [trace_clock [$iterm getNet]] port gates
  if {$port eq ""} {
    lappend unresolved $name
    continue
  }
  dict incr clocked $port
  foreach gate $gates {
    dict incr behind $gate
  }
  if {[llength $gates] > 0} {
    dict incr behind "$port gated"
  }
}
record "\nFlops by clock port"
dict for {port count} $clocked {
  record [format "  %-12s %7d" $port $count]
}
if {[llength $regional_gates] > 0} {
  record "\nFlops behind each regional gate"
  foreach gate $regional_gates {
    record [format "  %-14s %7d" $gate [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : 0}]]
  }
}
result [expr {[llength $unresolved] == 0}] \
  "$flops flops, [llength $unresolved] whose clock does not trace back to a port[examples $unresolved]"

set fab_flops [expr {[dict exists $clocked fab_clk] ? [dict get $clocked fab_clk] : 0}]
set fab_gated [expr {[dict exists $behind "fab_clk gated"] ? [dict get $behind "fab_clk gated"] : 0}]
result [expr {$fab_flops > 0}] "$fab_flops flops on fab_clk"

# THRESHOLD FLAVOURS
# Taps, fillers and decaps carry no logic and stay out of the count.
set flavour_suffixes {_R RVT _L LVT _SL SLVT}
set cells 0
set flavours [dict create RVT 0 LVT 0 SLVT 0]
set unknown {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  lappend masters [$master getName]
  set flavour ""
  foreach {suffix name} $flavour_suffixes {
    if {[string match "*$suffix" [$master getName]]} {
      set flavour $name
    }
  }
  if {$flavour eq ""} {
    lappend unknown [$master getName]
  } else {
    dict incr flavours $flavour
  }
}
set unknown [lsort -unique $unknown]
result [expr {[llength $unknown] == 0}] "[llength $unknown] cell masters of no known threshold flavour[examples $unknown]"

# A master without Liberty would also hide its flops from the count above
set untimed {}
foreach master [lsort -unique $masters] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend untimed $master
  }
}
result [expr {[llength $untimed] == 0}] "[llength $untimed] cell masters without a timing view[examples $untimed]"

set slvt [dict get $flavours SLVT]
record "\nCells by flavour"
dict for {flavour count} $flavours {
  record [format "  %-5s %7d  %5.1f%%" $flavour $count [percent $count $cells]]
}
set slvt_limit 25.0
result [expr {$cells > 0 && [percent $slvt $cells] <= $slvt_limit}] \
  [format "%s: %d of %d cells are SLVT (%.1f%%), at most %.0f%%" $design $slvt $cells [percent $slvt $cells] $slvt_limit]

write_record $reports/metrics_cells_record.txt \
  [list stage $stage cells $cells slvt $slvt fab_flops $fab_flops fab_gated $fab_gated]

# WHOLE DESIGN
# The top adds each partition copy's counts from the partition's own record.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend copies $inst
  }
}
if {[llength $copies] > 0} {
  set master [[[lindex $copies 0] getMaster] getName]
  set partition [read_record [file dirname $results]/$master/reports/metrics_cells_record.txt]
  note "$master counts from its own metrics at [dict get $partition stage]"
  set all_cells [expr {$cells + [llength $copies] * [dict get $partition cells]}]
  set all_slvt [expr {$slvt + [llength $copies] * [dict get $partition slvt]}]
  result [expr {[percent $all_slvt $all_cells] <= $slvt_limit}] \
    [format "whole design: %d of %d cells are SLVT (%.1f%%), at most %.0f%%" \
      $all_slvt $all_cells [percent $all_slvt $all_cells] $slvt_limit]

  # A partition's fab_clk flops count as gated when its fab_clk pin is fed
  # through its own port gate.
  set all_fab $fab_flops
  set all_gated $fab_gated
  foreach copy [lsort -command compare_names $copies] {
    set name [$copy getName]
    set pin [$copy findITerm fab_clk]
    set port ""
    set gates {}
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lassign [trace_clock [$pin getNet]] port gates
    }
    set own_gate [string map {u_port u_gate_port} $name]
    result [expr {$port eq "fab_clk" && $gates eq [list $own_gate]}] \
      "fab_clk pin of $name is fed from $port through [expr {[llength $gates] ? [join $gates {, }] : {no gate}}], planned $own_gate"
    incr all_fab [dict get $partition fab_flops]
    if {$port eq "fab_clk" && [llength $gates] > 0} {
      incr all_gated [dict get $partition fab_flops]
    }
  }
  set gated_limit 70.0
  result [expr {[percent $all_gated $all_fab] >= $gated_limit}] \
    [format "%d of %d fab_clk flops of the flat design behind regional gates (%.1f%%), at least %.0f%%" \
      $all_gated $all_fab [percent $all_gated $all_fab] $gated_limit]
  record [format "  top: %d fab_clk flops, %d gated; partition: %d fab_clk flops, %d copies" \
    $fab_flops $fab_gated [dict get $partition fab_flops] [llength $copies]]
}

finish "cell metric"
