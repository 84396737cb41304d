source [file join [file dirname [info script]] timing_load.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

lane_crossings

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

# UNTIMED ENDPOINTS
# Only the output port of a clock may end no timed path. Registers behind a
# clock gate that passes no rising edge would leave their paths untimed
# while the worst slack still looks right.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set untimed {}
set listing [exec mktemp]
check_setup -verbose -unconstrained_endpoints > $listing
set text [exec cat $listing]
file delete $listing
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match *unconstrained* $name] || [string match {*[: ]*} $name]} {
    continue
  }
  if {$name ni $clock_ports} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  lappend faults "[llength $untimed] endpoints untimed, first [lindex $untimed 0]"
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
