source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set failures 0
set report_channel ""

# REPORT
proc open_report {name} {
  global reports report_channel
  file mkdir $reports
  set report_channel [open $reports/$name.txt w]
}

proc note {text} {
  global report_channel
  puts $text
  puts $report_channel $text
}

# Lines for the report file alone, such as long tables
proc record {text} {
  global report_channel
  puts $report_channel $text
}

proc result {ok text} {
  global failures
  if {$ok} {
    note "PASS $text"
  } else {
    note "FAIL $text"
    incr failures
  }
}

proc finish {what} {
  global failures report_channel reports
  close $report_channel
  if {$failures > 0} {
    error "$failures $what checks failed, see $reports"
  }
}

# STAGE
# The level's views at one corner, as the late stages of the flow read them,
# then the stage's DEF
proc read_stage {corner} {
  global tech_lef cell_lefs macro_masters
  lassign [macro_views $macro_masters] macro_lefs macro_libs
  lassign [block_views $corner] block_lefs block_libs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach library [concat [corner_liberty $corner] $macro_libs $block_libs] {
    read_liberty $library
  }
  read_def $::env(METRICS_DEF)
}

# A record of another level's metrics, written as a Tcl dict
proc read_record {path} {
  if {![file readable $path]} {
    error "no record $path, run that level's metrics first"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {dict size $text}]} {
    error "$path is not a record"
  }
  return $text
}

proc write_record {path values} {
  set channel [open $path w]
  puts $channel $values
  close $channel
}

# The first few names of a list, for a result line
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}
