source [file join [file dirname [info script]] timing_load.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# WORST SETUP AND HOLD
proc worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

set setup [worst max]
set hold [worst min]
set faults $::missing
foreach {kind result} [list setup $setup hold $hold] {
  if {[llength $result] == 0} {
    lappend faults "no $kind path was timed"
  } elseif {[lindex $result 0] < 0} {
    lappend faults "negative $kind slack"
  }
}
if {!$::clock_tree_built} {
  lappend faults "no clock tree ([join $::unbuilt {, }])"
}

set figures ""
foreach {kind result} [list setup $setup hold $hold] {
  if {[llength $result] > 0} {
    append figures [format "  %s %8.2f ps at %s" $kind {*}$result]
  }
}
set context "[llength $::lanes] lanes, $::parasitics, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
if {[llength $faults] == 0} {
  puts "$mode $corner ($context):$figures  pass"
  puts "1 passed, 0 failed"
} else {
  puts "$mode $corner ($context):$figures  FAIL ([join $faults {, }])"
  puts "0 passed, 1 failed"
  exit 1
}
