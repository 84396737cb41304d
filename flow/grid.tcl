source $::env(FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(LEVEL_DIR)/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
