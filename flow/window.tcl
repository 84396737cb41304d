source $::env(FLOW_DIR)/load.tcl

# PARASITICS
# Routed stages are extracted, earlier ones estimated from their placement
# or their global routes.
switch $::env(PARASITICS) {
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# DATA WINDOW
# Each forwarded clock with its data ports, one corner a session, so that
# the generated clock's latency is that corner's own. The offset is a data
# bit's arrival at its port less tx_fclk's, derates included. The window
# leaves -65 ps to 75 ps less the grade's setup uncertainty.
set late_limit [expr {75 - $::env(SETUP_UNCERTAINTY)}]
set early_limit [expr {-75 + 10}]
set report [open $::env(REPORTS)/$::env(STAGE).window_$::env(CORNERS).txt w]
puts $report [format "%-8s %6s %9s %9s %9s %9s" clock bits earliest latest setup hold]
set faults 0
foreach clock_port [lsort [get_ports tx_fclk*]] {
  set clock [get_full_name $clock_port]
  set data [get_ports [string map {fclk data} $clock]*]
  set setup [get_property [lindex [find_timing_paths -to $data -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $data -path_delay min] 0] slack]
  set latest [expr {$late_limit - $setup}]
  set earliest [expr {$early_limit + $hold}]
  puts $report [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $data] $earliest $latest $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr faults
  }
}
close $report
puts [exec cat $::env(REPORTS)/$::env(STAGE).window_$::env(CORNERS).txt]
if {$faults > 0} {
  error "$faults forwarded clocks miss the data window at the $::env(CORNERS) corner"
}
