source [file join [file dirname [info script]] metrics_common.tcl]

set corner $::env(METRICS_CORNER)
set mode $::env(METRICS_MODE)
open_report flat_timing_${mode}_$corner
note "$design flat with its partitions, $mode mode, $corner corner"

# VIEWS
# Liberty alone: each partition comes from its own netlist, not from its
# timing model, and every level brings its own memories.
set libraries [concat [corner_liberty $corner] [lindex [macro_views $macro_masters] 1]]
foreach block $hardened_blocks {
  set settings [interp create]
  $settings eval [list source $flow_dir/settings/platform.tcl]
  $settings eval [list source $flow_dir/settings/$block.tcl]
  lappend libraries {*}[lindex [$settings eval {macro_views $macro_masters}] 1]
  interp delete $settings
}
foreach library [lsort -unique $libraries] {
  read_liberty $library
}

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $design

# PARASITICS
# Each partition copy takes the partition's own extraction under its
# instance name. The port budgets count from the tree's mean arrival, so the
# parasitics are read before the constraints and again after them.
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $hardened_blocks} {
    lappend copies [get_full_name $cell]
  }
}
if {[llength $copies] == 0} {
  error "no partition copies in $::env(FLAT_TOP_NETLIST)"
}
proc load_parasitics {} {
  global copies
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
  }
}
load_parasitics

# The constraints are read as the flow reads them, then the partitions'
# crossing and reset bounds that the top's constraints leave to flat timing.
# Timing nets the extraction left out (tie cells, unused inputs) only warn:
# the count is recorded, and sign-off judges each level's extraction.
set ::clock_tree_built 1
set warnings {}
foreach sdc [list $::env(SDC_FILE) $flow_dir/$design.flat.sdc] {
  tee -variable messages -quiet [list read_sdc $sdc]
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages] {
    if {[string match {*STA-3366*} $line]} {
      note [string trim $line]
    } else {
      lappend warnings $line
    }
  }
}
if {[llength $warnings] > 0} {
  puts [join $warnings \n]
  error "the constraints have [llength $warnings] warnings"
}

set_propagated_clock [all_clocks]
load_parasitics
note "[llength $copies] partition copies: [join $copies {, }]"

# SLACK
# Setup counts at the slow corner, hold at both.
set checked_sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side {max min} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    result 0 "no $name paths"
    continue
  }
  set text [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst $total]
  if {$side in $checked_sides} {
    result [expr {$worst >= 0}] $text
  } else {
    note $text
  }
  tee -variable paths -quiet [list report_checks -path_delay $side -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout}]
  record "\nWorst $name paths\n$paths"

  # Paths that start at a register, apart from those from the ports
  set from_registers [lmap path [find_timing_paths -from [all_registers] -path_delay $side \
    -group_path_count 1 -sort_by_slack] {get_property $path slack}]
  if {[llength $from_registers] > 0} {
    note [format "%s WNS of paths from registers %.1f ps" $name [tcl::mathfunc::min {*}$from_registers]]
  }
}

# SKEW ACROSS THE HIERARCHY
# The spread of the late arrivals over every register and memory clock pin of
# a clock in both levels, without derates, as inside a level.
unset_timing_derate
set insertion_limit 590.0
set skew_limit 100.0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set untimed 0
  set shared 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_clocks [lmap other [get_property $pin clocks] {get_name $other}]
    if {$clock_name ni $pin_clocks} {
      continue
    }
    if {[llength $pin_clocks] > 1} {
      incr shared
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr untimed
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0 || $untimed > 0 || $shared > 0} {
    result 0 "$clock_name reaches [llength $arrivals] clock pins, $untimed without an arrival, $shared with other clocks too"
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  set text [format "%s across the hierarchy: insertion %.1f ps, skew %.1f ps over %d pins" \
    $clock_name $latest $skew [llength $arrivals]]
  if {$corner eq "slow"} {
    result [expr {$latest <= $insertion_limit && $skew <= $skew_limit}] \
      [format "%s, at most %.0f and %.0f" $text $insertion_limit $skew_limit]
  } else {
    note $text
  }
}

finish "flat timing"
