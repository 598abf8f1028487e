source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One mode and one corner per run. The port budgets take the register nearest
# the clock's mean arrival as their reference pin, and that register differs
# with the corner and with what is read below the level: the partitions'
# models, or their netlists for flat timing.
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_tags $corner]
set flat [expr {$::env(HANDOFF_SDC_VIEW) eq "flat"}]
set output $::env(HANDOFF_SDC_OUT)

# VIEWS
set libraries [concat [corner_liberty $corner] [lindex [macro_views $macro_masters] 1]]
if {$flat} {
  foreach block $hardened_blocks {
    set settings [interp create]
    $settings eval [list source $flow_dir/settings/platform.tcl]
    $settings eval [list source $flow_dir/settings/$block.tcl]
    lappend libraries {*}[lindex [$settings eval {macro_views $macro_masters}] 1]
    interp delete $settings
  }
} else {
  lappend libraries {*}[lindex [block_views $corner] 1]
}
foreach library [lsort -unique $libraries] {
  read_liberty $library
}
read_verilog $results/6_final.v
if {$flat} {
  foreach block $hardened_blocks {
    read_verilog [file dirname $results]/$block/6_final.v
  }
}
link_design $design

# PARASITICS
# The tree's arrivals come from the extraction of this corner, read before
# the constraints so that the reference pins are chosen on it
read_spef $results/6_final_$tag.spef
set copies {}
if {$flat} {
  foreach cell [get_cells *] {
    set block [get_property $cell ref_name]
    if {$block in $hardened_blocks} {
      read_spef -path [get_full_name $cell] [file dirname $results]/$block/6_final_$tag.spef
      lappend copies [get_full_name $cell]
    }
  }
  if {[llength $copies] == 0} {
    error "no partition copies in $results/6_final.v"
  }
}

# CONSTRAINTS
# Read as the flow and sign-off read them once the tree is built. Only a net
# that the extraction left out (tie cells, unused inputs) may warn, and in
# shift the case analysis on the partitions' scan_en pins, which their models
# cannot follow inside.
set ::clock_tree_built 1
set sources [list $::env(SDC_FILE)]
if {$flat} {
  lappend sources $flow_dir/$design.flat.sdc
}
foreach sdc $sources {
  tee -variable messages -quiet [list read_sdc $sdc]
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages] {
    if {![regexp {STA-3366|STA-3793} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    puts [join $warnings \n]
    error "$sdc gives [llength $warnings] warnings"
  }
}
set_propagated_clock [all_clocks]

# WRITE
set written $output.written
write_sdc -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

set references [llength [regexp -all -inline -line {^set_input_delay .*-reference_pin} $text]]
set output_references [llength [regexp -all -inline -line {^set_output_delay .*-reference_pin} $text]]
puts "$references input and $output_references output delays with a reference pin"
if {$references == 0} {
  error "no port delay took a reference pin: the clocks were not propagated when the budgets were read"
}
foreach pattern {{^\s*source\s} {at_mean_arrival} {/opt/signoff}} {
  if {[regexp -line $pattern $text]} {
    error "the written constraints still match '$pattern'"
  }
}

# The values are in the units of the cell libraries, which the chip's session
# must share: set_units warns where they differ.
tee -variable units -quiet {report_units}
regexp -line {^\s*time\s+1(\S+)} $units -> time_unit
regexp -line {^\s*capacitance\s+1(\S+)} $units -> capacitance_unit

set channel [open $output w]
puts $channel "# Written by flow/handoff_sdc.tcl from [join [lmap sdc $sources {file tail $sdc}] { and }],"
puts $channel "# on the routed $design[expr {$flat ? " with its partitions' netlists" : ""}] at the $tag corner"
puts $channel "set_units -time $time_unit -capacitance $capacitance_unit"
puts -nonewline $channel $text
close $channel
puts "wrote $output"
