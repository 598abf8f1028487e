# Synthesis of one level with gatesyn, from the variables that tools.mk exports

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/settings/platform.tcl
source $::env(FLOW_DIR)/settings/$design.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, every threshold flavour of the flow, memories last because the
# first file sets the time unit.
lassign [macro_views $macro_masters] macro_lefs macro_libs
read_liberty {*}[cell_liberty slow] {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $synthesis_dont_use

# REGISTERS
# Every register of the RTL keeps its flop and its polarity, so that the
# register check and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 65536

# DESIGN
set rtl_options {}
foreach module $blackbox_modules {
  lappend rtl_options -blackbox $module
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# Register enables become the library's integrated clock gates. Their test
# enable is tied low here and joined to scan_en at scan insertion.
set_clock_gating -cells $local_clock_gate

synthesize -stages $results/synth_stages
write_hints $results/synth_hints
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $results/1_synth.v
