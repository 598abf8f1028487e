source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_corner_stage 5_3_repair $clock_corners

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
write_verilog $results/6_final.v
save_stage 6_final 1

# TIMING ON EXTRACTED WIRES
extract_for_timing $results/6_final.spef
check_constrained_late 6_final
report_stage_timing 6_final
set channel [open $reports/6_final_summary.txt a]
foreach corner $clock_corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $reports/6_final_hold_$corner.txt
  set slacks [lmap path [find_timing_paths -path_delay min -corner $corner] {get_property $path slack}]
  set line [format "hold slack at %s %.1f ps" $corner [tcl::mathfunc::min {*}$slacks]]
  puts $line
  puts $channel $line
}
close $channel
report_clock_skew > $reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
tee -file $reports/6_final_cells.txt -quiet [list report_cell_usage]
report_design_area
