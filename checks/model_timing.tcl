source [file join [file dirname [info script]] metrics_common.tcl]

set corner $::env(METRICS_CORNER)
set tag [dict get $corner_tags $corner]
set mode $::env(METRICS_MODE)
set side $::env(MODEL_SIDE)
set model_lib $::env(MODEL_LIB)
set report_name model_timing_${mode}_${tag}
set flat_record $reports/${report_name}_flat_record.txt
set tolerance 10.0                      ;# ps, on every arc compared

# MODEL PINS
# The pins of the model's one cell, each with its direction and the clock
# pins and kinds of its arcs, read from the Liberty text.
proc model_pins {path} {
  set channel [open $path]
  set pins {}
  set pin ""
  set related ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      dict set pins $pin direction ""
      dict set pins $pin arcs {}
      dict set pins $pin clock 0
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict set pins $pin clock 1
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $related ne ""} {
      set arcs [dict get $pins $pin arcs]
      lappend arcs [list $related $type]
      dict set pins $pin arcs $arcs
      set related ""
    }
  }
  close $channel
  return $pins
}

# COMPARED PORTS
# Every data, reset and scan pin with a check or clock-to-output arc in the
# model is compared, each input against every clock that its arcs name.
set pins [model_pins $model_lib]
set inputs {}
set outputs {}
set model_clocks {}
set without_model_arcs {}
dict for {pin values} $pins {
  if {[dict get $values clock]} {
    lappend model_clocks $pin
    continue
  }
  set clocks {}
  foreach arc [dict get $values arcs] {
    lassign $arc related type
    if {[regexp {^(setup|hold)_rising$} $type] && [dict get $values direction] eq "input"} {
      lappend clocks $related
    } elseif {$type eq "rising_edge" && [dict get $values direction] eq "output"} {
      lappend clocks $related
    }
  }
  if {[llength $clocks] == 0} {
    lappend without_model_arcs $pin
  } elseif {[dict get $values direction] eq "input"} {
    dict set inputs $pin [lsort -unique $clocks]
  } else {
    dict set outputs $pin [lsort -unique $clocks]
  }
}

# Each reset pin is released in its own clock, and the hand-off copy of the
# model carries its arcs against that clock alone
set reset_clocks {}
foreach item $::env(MODEL_RESETS) {
  lassign [split $item =] pin clock
  dict set reset_clocks $pin $clock
}
set foreign {}
dict for {pin clock} $reset_clocks {
  if {![dict exists $pins $pin]} {
    error "reset pin $pin is not in [file tail $model_lib]"
  }
  foreach arc [dict get $pins $pin arcs] {
    if {[lindex $arc 0] ne $clock} {
      lappend foreign "$pin [lindex $arc 1] to [lindex $arc 0]"
    }
  }
}
# LOADING
if {$side eq "flat"} {
  open_report ${report_name}_flat
  note "$design flat in the $mode mode at the $corner corner, for the ports of [file tail $model_lib]"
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
  foreach netlist $::env(MODEL_FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $design

  # Each partition copy takes the partition's extraction under its instance
  # name, read before the constraints for the port budgets and again after.
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $hardened_blocks} {
      lappend copies [get_full_name $cell]
    }
  }
  proc load_parasitics {} {
    global copies
    read_spef [lindex $::env(MODEL_FLAT_SPEFS) 0]
    foreach copy $copies {
      read_spef -path $copy [lindex $::env(MODEL_FLAT_SPEFS) 1]
    }
  }
  load_parasitics

  # The constraints that the model was written from, read as flat timing
  # reads them. The flow's own budgets are left out: they move only port
  # delays, which are replaced below, and tighten the bound from the top's
  # reset pins to the partitions, which moves no arc of the model.
  set ::clock_tree_built 1
  tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages] {
    if {[string match {*STA-3366*} $line]} {
      note [string trim $line]
    } else {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    puts [join $warnings \n]
    error "the constraints have [llength $warnings] warnings"
  }
  set_propagated_clock [all_clocks]
  load_parasitics
  if {[llength $copies] > 0} {
    note "[llength $copies] partition copies: [join $copies {, }]"
  }

  # The model holds no uncertainty, so none is counted here either
  unset_clock_uncertainty -setup [all_clocks]
  unset_clock_uncertainty -hold [all_clocks]
  set clocks {}
  set clock_pins {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    dict set clocks [get_name $clock] [list [get_property $clock period] $sources]
    lappend clock_pins {*}$sources
  }

  # Ports that the level's own constraints time, each of which the model
  # must time too
  set timed_flat {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_pins && abs([get_property $port slack_max]) < 1e20} {
      lappend timed_flat $name
    }
  }

  # The timer tells no port load, so it is read back from the constraints,
  # with the derates that apply to every cell
  set written $reports/${report_name}_flat.sdc
  write_sdc $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  if {![regexp -line {^set_load -pin_load ([0-9.]+) } $text -> load]} {
    error "no output load in the constraints of $design"
  }
  set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) [0-9.]+$} $text]

  # Pins held by case analysis, and inputs whose setup is a bound from the
  # pin (set_max_delay -from the port alone) rather than the clock's period
  set held {}
  foreach {line value names} [regexp -all -inline -line {^set_case_analysis (\S+) (.*)$} $text] {
    foreach {whole braced plain} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\]\s]+))} $names] {
      dict set held [string trim "$braced$plain"] $value
    }
  }
  set bounds {}
  foreach line [regexp -all -inline -line {^set_max_delay .*$} $text] {
    if {[regexp -- {-(to|through|rise_to|fall_to) } $line] || ![regexp -- {-from (.*\])\s+(-?[0-9.]+)\s*$} $line -> from bound]} {
      continue
    }
    foreach {whole braced plain} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\]\s]+))} $from] {
      dict set bounds [string trim "$braced$plain"] $bound
    }
  }
} else {
  open_report ${report_name}
  note "[file tail $model_lib] against flat timing in the $mode mode at the $corner corner"
  set flat [read_record $flat_record]
  set clocks [dict get $flat clocks]
  set load [dict get $flat load]
  set derates [dict get $flat derates]
  set held [dict get $flat held]
  set bounds [dict get $flat bounds]

  # A wrapper with the design's ports around one instance of the model
  read_liberty $model_lib
  set buses {}
  dict for {pin values} $pins {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $pin {}
    }
  }
  set wrapper $reports/model_timing_${tag}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_model_check ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {base indexes} $buses {
    set direction [dict get $pins [expr {[llength $indexes] ? "$base\[[lindex $indexes 0]\]" : $base}] direction]
    if {[llength $indexes]} {
      set range "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "
    } else {
      set range ""
    }
    puts $channel "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  puts $channel "  $design u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_model_check

  dict for {name values} $clocks {
    lassign $values period sources
    create_clock -name $name -period $period [get_ports $sources]
  }
  set_load $load [all_outputs]
  set_propagated_clock [all_clocks]

  # The model's clock-to-output arcs are written without derates and its
  # checks with them, so it is read as the level above reads it, under the
  # same derates as the level's constraints.
  foreach derate $derates {
    eval $derate
  }
  note "derates: [join $derates {, }]"
}

result [expr {[llength $foreign] == 0}] \
  "[llength $foreign] reset arcs against another clock than the pin's own[examples $foreign]"

# PORT TIMES
# Every compared input is launched at its clock's port edge, so that its
# setup and hold times are the slacks' complements; outputs give their
# clock-to-output times as arrivals. The model writer counts every check
# against its clock, with the clock's latency, also where the constraints
# bound an input from the pin (set_max_delay -from), so flat timing drops
# those bounds for setup. An input whose arcs name several clocks is read
# against each clock alone, launched by that clock. A reset pin's arcs are
# folded onto its own clock in the hand-off copy, so flat timing reads it
# against every clock and keeps the worst.
proc clock_of_pin {pin} {
  global clocks
  dict for {name values} $clocks {
    if {$pin in [lindex $values 1]} {
      return $name
    }
  }
  error "no clock on $pin"
}

# Setup and hold slack of an input launched and captured by one clock alone,
# each only where the model has such an arc
proc clock_slacks {port clock related kinds} {
  foreach other $related {
    unset_input_delay -clock $other $port
  }
  set_input_delay 0.0 -clock $clock $port
  set slacks {}
  foreach kind {setup hold} path_delay {max min} {
    if {$kind ni $kinds} {
      lappend slacks 1e30
      continue
    }
    # One path a group comes back (recovery checks form a group of their own)
    set worst 1e30
    foreach end [find_timing_paths -from $port -to $clock -path_delay $path_delay] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
    lappend slacks $worst
  }
  unset_input_delay -clock $clock $port
  return $slacks
}

suppress_message STA 3442
set all_clocks [all_clocks]
if {$side eq "flat"} {
  foreach pin [dict keys $bounds] {
    if {[dict exists $inputs $pin]} {
      unset_path_exceptions -setup -from [get_ports $pin]
    }
  }
}
dict for {pin related} $inputs {
  set port [get_ports $pin]
  if {$side eq "flat"} {
    foreach clock $all_clocks {
      unset_input_delay -clock $clock $port
    }
  }
  if {[llength $related] == 1 && ![dict exists $reset_clocks $pin]} {
    set_input_delay 0.0 -clock [get_clocks [clock_of_pin $related]] $port
  }
}
set times {}
set unconstrained {}
set reset_worst {}
dict for {pin related} $inputs {
  set port [get_ports $pin]
  set arcs [dict get $pins $pin arcs]
  set kinds {}
  foreach arc $arcs {
    if {[regexp {^(setup|hold)_rising$} [lindex $arc 1] -> kind]} {
      lappend kinds $kind
    }
  }
  foreach clock_pin $related {
    set clock [get_clocks [clock_of_pin $clock_pin]]
    set period [lindex [dict get $clocks [get_name $clock]] 0]
    set key $pin
    if {[dict exists $reset_clocks $pin] && $side eq "flat"} {
      set setup_slack 1e30
      foreach capture $all_clocks {
        set capture_period [get_property $capture period]
        set slack [lindex [clock_slacks $port $capture $all_clocks setup] 0]
        if {abs($slack) < 1e20 && ($setup_slack > 1e20 || $capture_period - $slack > $period - $setup_slack)} {
          set setup_slack [expr {$slack - $capture_period + $period}]
          dict set reset_worst $pin [get_name $capture]
        }
      }
      set hold_slack 1e30
    } elseif {[llength $related] > 1 || [dict exists $reset_clocks $pin]} {
      lassign [clock_slacks $port $clock $related $kinds] setup_slack hold_slack
      if {[llength $related] > 1} {
        set key "$pin [get_name $clock]"
      }
    } else {
      set setup_slack [get_property $port slack_max]
      set hold_slack [get_property $port slack_min]
    }
    foreach {kind slack value} [list setup $setup_slack [expr {$period - $setup_slack}] \
                                     hold $hold_slack [expr {-$hold_slack}]] {
      if {[list $clock_pin ${kind}_rising] ni $arcs} {
        continue
      }
      if {abs($slack) > 1e20} {
        lappend unconstrained "$key $kind"
        continue
      }
      dict set times $key $kind $value
    }
  }
}
dict for {pin related} $outputs {
  set port [get_ports $pin]
  set late [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
  set early [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
  if {abs($late) > 1e20 || abs($early) > 1e20} {
    lappend unconstrained $pin
    continue
  }
  dict set times $pin [list late $late early $early]
}
if {[dict size $reset_worst] > 0} {
  note "reset pins' worst clocks flat: [join [lmap {pin clock} $reset_worst {string cat $pin " " $clock}] {, }]"
}

# Pins left out of the comparison, each with its reason
set left_out [list "[join $model_clocks {, }] (clocks, the arcs' references)"]
foreach pin $without_model_arcs {
  if {[dict exists $held $pin]} {
    lappend left_out "$pin (held at [dict get $held $pin] by case analysis, no arc in the model)"
  } elseif {$side eq "model" && $pin ni [dict get $flat timed]} {
    lappend left_out "$pin (no timed path flat, no arc in the model)"
  } else {
    lappend left_out "$pin (no arc in the model)"
  }
}
note "[dict size $inputs] inputs and [dict size $outputs] outputs compared,\
  [llength [dict keys $bounds]] of them with a bound from the pin, which is dropped for setup"
note "left out: [join $left_out {; }]"
result [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] compared arcs without a timed path[examples $unconstrained]"

if {$side eq "flat"} {
  write_record $flat_record [dict create clocks $clocks load $load derates $derates timed $timed_flat \
    held $held bounds $bounds times $times]
  finish "flat port timing"
  exit
}

# COMPARISON
# For each kind of arc, the largest difference and the ports past the
# tolerance
set flat_times [dict get $flat times]
set worst {}
set over {}
set missing {}
dict for {pin values} $times {
  if {![dict exists $flat_times $pin]} {
    lappend missing $pin
    continue
  }
  dict for {kind model_time} $values {
    if {![dict exists $flat_times $pin $kind]} {
      lappend missing "$pin $kind"
      continue
    }
    set flat_time [dict get $flat_times $pin $kind]
    set port [lindex $pin 0]
    if {[dict exists $reset_clocks $port]} {
      set kind "reset $kind"
    } elseif {[string match scan_* $port] || [dict exists $bounds $port]} {
      set kind "scan $kind"
    }
    set difference [expr {$model_time - $flat_time}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
      dict set worst $kind [list $pin $difference $model_time $flat_time]
    }
    dict incr compared $kind
    if {abs($difference) > $tolerance} {
      dict lappend over $kind [format "%s %.1f against %.1f ps" $pin $model_time $flat_time]
    }
    record [format "%-24s %-5s model %8.1f  flat %8.1f  difference %7.1f" $pin $kind $model_time $flat_time $difference]
  }
}
result [expr {[llength $missing] == 0}] "[llength $missing] ports timed in the model and not flat[examples $missing]"
set without_arcs {}
foreach pin [dict get $flat timed] {
  if {![dict exists $inputs $pin] && ![dict exists $outputs $pin]} {
    lappend without_arcs $pin
  }
}
result [expr {[llength $without_arcs] == 0}] \
  "[llength $without_arcs] of [llength [dict get $flat timed]] ports timed flat have no arc in the model[examples $without_arcs]"
dict for {kind values} $worst {
  lassign $values pin difference model_time flat_time
  set past [expr {[dict exists $over $kind] ? [dict get $over $kind] : {}}]
  result [expr {[llength $past] == 0}] [format "%s: worst difference %+.1f ps at %s (model %.1f ps, flat %.1f ps),\
    %d of %d arcs past %.0f ps%s" $kind $difference $pin $model_time $flat_time \
    [llength $past] [dict get $compared $kind] $tolerance [examples $past]]
}

finish "model timing"
