source [file join [file dirname [info script]] metrics_common.tcl]

set corner $::env(METRICS_CORNER)
open_report metrics_clock_$corner
read_stage $corner
set block [ord::get_db_block]
note "$design at [file rootname [file tail $::env(METRICS_DEF)]], $corner corner"

# PARASITICS
# Extracted where the stage has them, else estimated as the clock tree stage
# estimates them, with clock wires on M5. The port budgets count from the
# tree's mean arrival, so the wires are loaded before the constraints, and
# again after them for the port loads.
proc load_parasitics {} {
  if {[info exists ::env(METRICS_SPEF)] && $::env(METRICS_SPEF) ne ""} {
    read_spef $::env(METRICS_SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
source $rc_script
load_parasitics
set ::clock_tree_built 1
read_late_constraints
set_propagated_clock [all_clocks]
load_parasitics

proc slack_of {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc figure {value} {
  return [expr {$value eq "" ? "untimed" : [format %.1f $value]}]
}

# ENABLES
# Every clock gate's enable against the gate's own propagated clock, with the
# constraints' derates. Setup counts at the slow corner, hold at both.
set regional_gates {}
if {[info exists hub_gates]} {
  set regional_gates [concat [dict keys $east_gates] $hub_gates]
}
set gate_rows {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set enable [get_pins $name/ENA]
  if {[llength $enable] != 1} {
    error "clock gate $name has no ENA pin"
  }
  set regional ""
  foreach gate $regional_gates {
    if {[string match "$gate.*" $name] || [string match "$gate/*" $name]} {
      set regional $gate
    }
  }
  lappend gate_rows [list $name $regional [slack_of $enable max] [slack_of $enable min]]
}
result [expr {[llength $gate_rows] > 0}] "[llength $gate_rows] clock gates"

set sides [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach side $sides {
  set column [expr {$side eq "setup" ? 2 : 3}]
  set untimed {}
  set failing {}
  set worst ""
  foreach row $gate_rows {
    set slack [lindex $row $column]
    if {$slack eq ""} {
      lappend untimed [lindex $row 0]
    } else {
      if {$slack < 0} {
        lappend failing [lindex $row 0]
      }
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list [lindex $row 0] $slack]
      }
    }
  }
  result [expr {[llength $untimed] == 0}] \
    "[llength $untimed] clock gate enables without $side timing[examples $untimed]"
  if {$worst ne ""} {
    result [expr {[llength $failing] == 0}] \
      [format "%d of %d clock gate enables fail %s, worst %.1f ps at %s" \
        [llength $failing] [llength $gate_rows] $side [lindex $worst 1] [lindex $worst 0]]
  }
}
foreach row $gate_rows {
  lassign $row name regional setup hold
  if {$regional ne ""} {
    result [expr {$hold ne "" && $hold >= 0 && ($corner ne "slow" || ($setup ne "" && $setup >= 0))}] \
      "regional gate $regional enable: setup slack [figure $setup] ps, hold slack [figure $hold] ps"
  }
}

# CLOCK FIGURES
# Insertion and skew are taken without the derates, which the plan budgets
# apart from them. Skew is the spread of the late arrivals over every
# register and memory clock pin of a clock. A hardened partition's clock pin
# counts for insertion but not for skew: its own tree lies beyond it, so it
# is held to the pin spread here and to flat timing across the hierarchy.
unset_timing_derate
set insertion_limit 590.0
set skew_limit 80.0
set spread_limit 20.0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set early ""
  set late ""
  set latest ""
  set untimed 0
  set count 0
  set partition_pins 0
  set shared {}
  set flop_arrivals {}
  set memory_rows {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_clocks [lmap other [get_property $pin clocks] {get_name $other}]
    if {$clock_name ni $pin_clocks} {
      continue
    }
    if {[llength $pin_clocks] > 1} {
      lappend shared [get_full_name $pin]
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $hardened_blocks} {
      incr partition_pins
      continue
    }
    incr count
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend memory_rows [format "  %-48s %8.1f" [get_full_name $pin] $arrival]
    } else {
      lappend flop_arrivals $arrival
    }
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival [get_full_name $pin]]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  if {$latest eq "" || $untimed > 0 || [llength $shared] > 0} {
    result 0 "$clock_name reaches [expr {$count + $partition_pins}] clock pins, $untimed without an arrival,\
      [llength $shared] with other clocks too[examples $shared]"
    continue
  }
  if {$count > 0} {
    record [format "%s: %d clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
      $clock_name $count {*}$early {*}$late]
  }
  if {[llength $flop_arrivals] > 0} {
    record [format "  flops alone from %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
  }
  foreach row $memory_rows {
    record $row
  }
  if {$corner eq "slow"} {
    result [expr {[lindex $latest 0] <= $insertion_limit}] \
      [format "%s insertion %.1f ps at %s, at most %.0f" $clock_name {*}$latest $insertion_limit]
    if {$count > 0} {
      set skew [expr {[lindex $late 0] - [lindex $early 0]}]
      result [expr {$skew <= $skew_limit}] \
        [format "%s skew %.1f ps over %d pins of %s, at most %.0f" $clock_name $skew $count $design $skew_limit]
    } else {
      note "$clock_name reaches only partition pins here"
    }
  }
}

# TRUNK
# Arrivals at every partition fab_clk pin and every regional gate
if {[llength $hardened_blocks] > 0} {
  set pin_arrivals {}
  set missing 0
  record "\nTrunk arrivals without derates and enable slack with them, $corner corner"
  record [format "%-28s %10s %10s %12s %12s" pin "arrival ps" "GCLK ps" "setup slack" "hold slack"]
  foreach inst [lsort -command compare_names [macro_instances]] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} {
      continue
    }
    set pin [get_pins [$inst getName]/fab_clk]
    set arrival [late_arrival $pin]
    record [format "%-28s %10s" [get_full_name $pin] [figure $arrival]]
    if {$arrival eq ""} {
      result 0 "[get_full_name $pin] has no clock arrival"
      incr missing
    } else {
      lappend pin_arrivals $arrival
    }
  }
  foreach row $gate_rows {
    lassign $row name regional setup hold
    if {$regional ne ""} {
      set arrival [late_arrival [get_pins $name/CLK]]
      set gated [late_arrival [get_pins $name/GCLK]]
      record [format "%-28s %10s %10s %12s %12s" $regional [figure $arrival] [figure $gated] \
        [figure $setup] [figure $hold]]
    }
  }
  if {[llength $pin_arrivals] > 0 && $missing == 0} {
    set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    if {$corner eq "slow"} {
      result [expr {$spread <= $spread_limit}] \
        [format "partition fab_clk pins within %.1f ps of each other, at most %.0f" $spread $spread_limit]
    } else {
      note [format "partition fab_clk pins within %.1f ps of each other" $spread]
    }
  }
}

# Worst ten enables of each kind, regional and local
foreach kind {regional local} {
  set rows [lsearch -all -inline -index 1 -not -exact $gate_rows ""]
  if {$kind eq "local"} {
    set rows [lsearch -all -inline -index 1 -exact $gate_rows ""]
  }
  if {[llength $rows] == 0} {
    continue
  }
  foreach side $sides {
    set column [expr {$side eq "setup" ? 2 : 3}]
    set timed [lsearch -all -inline -index $column -not -exact $rows ""]
    record [format "\nWorst %s enables of %d %s gates, %s, %s corner" \
      [expr {min(10, [llength $timed])}] [llength $rows] $kind $side $corner]
    foreach row [lrange [lsort -real -index $column $timed] 0 9] {
      record [format "  %-64s %10.1f" [lindex $row 0] [lindex $row $column]]
    }
  }
}

# Every gate's figures, for the record
record "\nClock gate enables, $corner corner, with derates"
record [format "%-64s %12s %12s" gate "setup slack" "hold slack"]
foreach row [lsort -index 0 $gate_rows] {
  lassign $row name regional setup hold
  record [format "%-64s %12s %12s" $name [figure $setup] [figure $hold]]
}

finish "clock metric"
