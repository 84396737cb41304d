source $::env(FLOW_DIR)/load.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/$::env(STAGE).drc.rpt -verbose 1

set parasitics_ready 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
