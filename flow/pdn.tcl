source $::env(FLOW_DIR)/common.tcl

open_stage 2_2_scan_replace

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRIDS
source $flow_dir/pdn_$design.tcl

pdngen

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
