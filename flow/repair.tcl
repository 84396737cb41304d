source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# A fanout limit gives scan enable and the wide selects a buffer tree before
# the clock tree is built.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement
global_connect

source $::env(FLOW_DIR)/report.tcl
set base [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $base.def
write_verilog -remove_cells {TAPCELL*} $base.v

set legal_placement 1
source $::env(FLOW_DIR)/checks.tcl
