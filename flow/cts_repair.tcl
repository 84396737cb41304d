source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -case_ports

# TIMING REPAIR
# Both corners in one session: setup at the slow one, hold at both. The
# output stage keeps the dont_touch marks of the repair stage, since a
# forwarded clock's timing holds only with one corner loaded.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)

set legal_placement 1
source $::env(FLOW_DIR)/checks.tcl
