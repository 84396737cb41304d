source $::env(FLOW_DIR)/load.tcl

# ROUTING RESOURCES
# A quarter of the tracks up to M5 is held back for what the global router
# can't see: pin access and vias onto the rails. M6 and M7 carry neither,
# and the top's M6 over its SRAM row came out a quarter over that reserve
# with free tracks left, so they keep a tenth back.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
if {[lindex [split $::env(SIGNAL_LAYERS) -] 1] eq "M7"} {
  set_global_routing_layer_adjustment M7 0.10
}

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $::env(REPORTS)/$::env(STAGE).congestion.rpt
set parasitics_ready 1
estimate_parasitics -global_routing
puts "before repair on global routes:"
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR ON GLOBAL ROUTES
# Electrical repair stays with the stage after the tree. Here it would
# buffer thousands of nets over the lanes for sharper edges, which no limit
# asks for, and the top then lost 360 ps of setup slack.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/$::env(STAGE).congestion.rpt
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
