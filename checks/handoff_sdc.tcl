source [file join [file dirname [info script]] metrics_common.tcl]

set corner $::env(METRICS_CORNER)
set mode $::env(METRICS_MODE)
set tag [dict get $corner_tags $corner]
set view $::env(HANDOFF_SDC_VIEW)
set side $::env(CHECK_SIDE)
set handoff $::env(HANDOFF_DIR)
set sdc $::env(CHECK_SDC)
set flat [expr {$view eq "flat"}]
set name handoff_sdc_${view}_${mode}_$tag
set project_record $reports/${name}_project_record.txt
set tolerance 1.0                       ;# ps, on every port slack compared

# PORT GROUPS
# Every timed port falls into the first group whose pattern it matches
set groups {
  sar_top {
    plane {plane*}
    demap {demap*}
    map {map*}
    apb {apb_*}
    reset {*rst*_n}
    scan {scan_*}
  }
  sar_port {
    fabric {slot_sync egress_sync wreq_* wdone_* rdata* cfg_* cell_* wgnt_* rreq_* reset_done}
    demap {demap_*}
    map {map_*}
    reset {*rst*_n}
    scan {scan_*}
  }
}
set level_groups [dict get $groups $design]

proc group_of {port} {
  global level_groups
  dict for {group patterns} $level_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}

if {$side eq "project"} {
  open_report ${name}_project
  note "$design, $view, $mode mode, $corner corner: the project's constraints, read once the tree is built"
} else {
  open_report $name
  note "$design, $view, $mode mode, $corner corner: [file tail $sdc] alone"
}

# STANDING ALONE
# The hand-off file may read nothing else and call nothing that the chip's
# timer lacks.
if {$side eq "handoff"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set outside {}
  foreach pattern {{^\s*source\s+(.*)$} {(at_mean_arrival|mean_clock_arrival|clock_tree_built)} {(/opt/\S+)}} {
    foreach {line found} [regexp -all -inline -line $pattern $text] {
      lappend outside [string trim $found]
    }
  }
  set outside [lsort -unique $outside]
  result [expr {[llength $outside] == 0}] \
    "[llength $outside] sources or calls outside the hand-off in [file tail $sdc][examples $outside]"
}

# VIEWS
# The level's own netlist and parasitics from the hand-off, and below it
# either the partitions' models or, flat, their netlists and parasitics
set libraries [concat [corner_liberty $corner] [lindex [macro_views $macro_masters] 1]]
foreach block $hardened_blocks {
  if {$flat} {
    set settings [interp create]
    $settings eval [list source $flow_dir/settings/platform.tcl]
    $settings eval [list source $flow_dir/settings/$block.tcl]
    lappend libraries {*}[lindex [$settings eval {macro_views $macro_masters}] 1]
    interp delete $settings
  } else {
    lappend libraries $handoff/lib/${block}_$tag.lib
  }
}
foreach library [lsort -unique $libraries] {
  read_liberty $library
}
read_verilog $handoff/netlist/$design.v
if {$flat} {
  foreach block $hardened_blocks {
    read_verilog $handoff/netlist/$block.v
  }
}
link_design $design

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $hardened_blocks} {
    lappend copies [list [get_full_name $cell] [get_property $cell ref_name]]
  }
}
proc load_parasitics {} {
  global handoff design tag copies flat
  read_spef $handoff/spef/${design}_$tag.spef
  if {$flat} {
    foreach copy $copies {
      lassign $copy instance block
      read_spef -path $instance $handoff/spef/${block}_$tag.spef
    }
  }
}
if {$flat && [llength $copies] == 0} {
  error "no partition copies in $handoff/netlist/$design.v"
}

# CONSTRAINTS
# The project's side reads them as flat timing does, with the tree built and
# the parasitics read before and after them. The hand-off side is a plain
# session: constraints first, then parasitics. Nets that the extraction left
# out, and in shift the case analysis on the partitions' scan_en pins, which
# their models cannot follow inside, warn and are noted.
if {$side eq "project"} {
  load_parasitics
  set ::clock_tree_built 1
}
set procedures [info procs ::*]
set warnings {}
foreach file $sdc {
  tee -variable messages -quiet [list read_sdc $file]
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages] {
    if {[regexp {STA-3366|STA-3793} $line]} {
      note [string trim $line]
    } else {
      lappend warnings [string trim $line]
    }
  }
}
if {$side eq "project"} {
  set_propagated_clock [all_clocks]
}
if {$side eq "handoff"} {
  result [expr {[llength $warnings] == 0}] "[llength $warnings] warnings while reading[examples $warnings]"
  set defined {}
  foreach procedure [info procs ::*] {
    if {$procedure ni $procedures} {
      lappend defined [string trimleft $procedure :]
    }
  }
  result [expr {[llength $defined] == 0}] "[llength $defined] procedures defined while reading[examples $defined]"

  # A routed block is timed with its clocks propagated, which the file must
  # say itself. The session then propagates every clock in any case, as a
  # chip's session of the routed layout does.
  set ideal {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  result [expr {[llength $ideal] == 0}] "[llength $ideal] of [llength [all_clocks]] clocks left ideal[examples $ideal]"
  set_propagated_clock [all_clocks]
} elseif {[llength $warnings] > 0} {
  puts [join $warnings \n]
  error "the project's constraints give [llength $warnings] warnings"
}

load_parasitics

# SLACKS
proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc shown {value} {
  return [expr {$value eq "" ? "untimed" : [format "%+.1f ps" $value]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set slacks {}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {[timed $setup] || [timed $hold]} {
    dict set slacks $port_name [list setup [expr {[timed $setup] ? $setup : ""}] hold [expr {[timed $hold] ? $hold : ""}]]
  }
}
set worst {}
foreach check {setup hold} side_name {max min} {
  set value [worst_slack -$side_name]
  dict set worst $check [expr {[timed $value] ? $value : ""}]
}
note [format "%d ports timed, worst setup %s, worst hold %s" [dict size $slacks] \
  [shown [dict get $worst setup]] [shown [dict get $worst hold]]]

if {$side eq "project"} {
  result [expr {[dict size $slacks] > 0}] "[dict size $slacks] ports timed by the project's constraints"
  write_record $project_record [dict create slacks $slacks worst $worst]
  finish "project constraints"
  exit
}

# AGAINST THE PROJECT'S SESSION
proc worst_of {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

if {!$flat} {
  set project [read_record $project_record]
  set project_slacks [dict get $project slacks]

  set missing {}
  set extra {}
  foreach port [dict keys $project_slacks] {
    if {![dict exists $slacks $port]} {
      lappend missing $port
    }
  }
  foreach port [dict keys $slacks] {
    if {![dict exists $project_slacks $port]} {
      lappend extra $port
    }
  }
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $missing] ports timed only by the project's constraints[examples $missing],\
    [llength $extra] only by the hand-off's[examples $extra]"

  # Worst slack of each group on both sides, and the largest difference of
  # any one port of the group
  set by_group {}
  foreach group [concat [dict keys $level_groups] other] {
    dict set by_group $group {}
  }
  dict for {port values} $project_slacks {
    dict lappend by_group [group_of $port] $port
  }
  dict for {group ports} $by_group {
    if {[llength $ports] == 0} {
      continue
    }
    foreach check {setup hold} {
      set ours {}
      set theirs {}
      set largest 0.0
      set largest_port ""
      set past {}
      foreach port $ports {
        set expected [dict get $project_slacks $port $check]
        set found [expr {[dict exists $slacks $port] ? [dict get $slacks $port $check] : ""}]
        lappend theirs $expected
        lappend ours $found
        if {$expected eq "" && $found eq ""} {
          continue
        }
        if {$expected eq "" || $found eq ""} {
          lappend past "$port [shown $found] against [shown $expected]"
          continue
        }
        set difference [expr {$found - $expected}]
        if {abs($difference) > abs($largest) || $largest_port eq ""} {
          set largest $difference
          set largest_port $port
        }
        if {abs($difference) > $tolerance} {
          lappend past [format "%s %+.1f against %+.1f ps" $port $found $expected]
        }
      }
      set difference [expr {$largest_port eq "" ? "none" : [format "%+.1f ps at %s" $largest $largest_port]}]
      result [expr {[llength $past] == 0}] [format "%s %s: worst %s, project %s; largest difference %s,\
        %d of %d ports past %.1f ps%s" $group $check [shown [worst_of $ours]] [shown [worst_of $theirs]] \
        $difference [llength $past] [llength $ports] $tolerance [examples $past]]
    }
  }
  set reference [dict get $project worst]
} else {
  # FLAT TIMING
  # The figures of the project's flat timing at this mode and corner, which
  # must be newer than both routed databases
  set flat_report $::env(FLAT_REPORT)
  if {![file readable $flat_report]} {
    error "no flat timing report $flat_report: run make flat-timing-$mode-$corner first"
  }
  foreach database $::env(FLAT_REPORT_AFTER) {
    if {[file mtime $flat_report] <= [file mtime $database]} {
      error "$flat_report is older than $database"
    }
  }
  set channel [open $flat_report]
  set text [read $channel]
  close $channel
  set reference {}
  foreach check {setup hold} {
    if {![regexp -line "^(?:PASS |FAIL )?$check WNS (\[-0-9.\]+) ps" $text -> value]} {
      error "no $check WNS in $flat_report"
    }
    dict set reference $check $value
  }
}

foreach check {setup hold} {
  set expected [dict get $reference $check]
  set found [dict get $worst $check]
  set ok [expr {$found ne "" && $expected ne "" && abs($found - $expected) <= $tolerance}]
  result $ok [format "%s worst slack %s against %s%s, within %.1f ps" $check [shown $found] [shown $expected] \
    [expr {$flat ? " in flat timing" : " with the project's constraints"}] $tolerance]
}

finish "hand-off constraint"
