source $::env(FLOW_DIR)/load.tcl
source $::env(SPARE_RECORD)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# CELLS
# Every cell keeps its master, orientation and place through the routing.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells were removed"
}

# WIRES
# Only the nets with new pins may have other wires than the start's.
set rerouted {}
set others {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count] [$wire getLength]]}]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} {
    lappend rerouted $name
    if {[lsearch -exact -sorted $changed $name] < 0} {
      lappend others $name
    }
  }
}
# A tie net whose spare input was taken keeps its tie cell alone, and no wire.
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
set antennas [check_antennas -report_file $::env(REPORTS)/$::env(STAGE).antenna.txt]
drt::check_drc -output_file $::env(REPORTS)/$::env(STAGE).drc.rpt

# REPORT
extract_parasitics -ext_model_file $rules -for_timing
proc pin_name {endpoint} {
  return [join $endpoint /]
}
set report [open $::env(REPORTS)/spares.txt w]
puts $report "spare cells used [llength $used], reach $::env(SPARE_REACH) um"
puts $report [format "  %-24s %-22s %8s  %s" cell master distance role]
foreach entry $used {
  lassign $entry name master role gap
  puts $report [format "  %-24s %-22s %5s um  %s" $name $master $gap $role]
}
puts $report "joins"
foreach join $joins {
  lassign $join point join_net slack
  puts $report "  $point at $join_net, setup slack there before the change $slack ps"
}
puts $report "endpoints of the new logic"
set hold_missed {}
foreach endpoint $endpoints {
  set pin [get_pins [pin_name $endpoint]]
  set hold [get_property $pin slack_min]
  puts $report [format "  %-40s setup %8.1f ps  hold %8.1f ps" [pin_name $endpoint] [get_property $pin slack_max] $hold]
  if {$hold < 0} {
    lappend hold_missed [pin_name $endpoint]
  }
}
puts $report "nets with new pins [llength $changed]"
foreach name $changed {
  puts $report "  $name"
}
puts $report "nets whose wires changed [llength $rerouted], of them without new pins [llength $others]"
foreach name $others {
  puts $report "  $name"
}
puts $report "antenna violations $antennas"
close $report
puts [exec cat $::env(REPORTS)/spares.txt]
close [open $::env(REPORTS)/spare_paths.txt w]
foreach endpoint $endpoints {
  foreach delay {max min} {
    report_checks -path_delay $delay -to [get_pins [pin_name $endpoint]] -fields {fanout cap slew} -digits 1 >> $::env(REPORTS)/spare_paths.txt
  }
}
if {[llength $unrouted]} {
  error "changed nets left without wires: $unrouted"
}
if {[llength $others]} {
  error "the routing changed the wires of [llength $others] nets whose pins did not change"
}
if {[llength $hold_missed]} {
  error "hold missed on the routed wires at $hold_missed"
}

# FILES
set results $::env(RESULTS)
write_db $::env(STAGE_OUT)
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/final.v
extract_parasitics -ext_model_file $rules
write_spef $results/final.spef
extract_parasitics -ext_model_file $rules -for_timing
set parasitics_ready 1
source $::env(FLOW_DIR)/report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
