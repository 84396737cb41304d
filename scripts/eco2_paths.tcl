source [file join [file dirname [info script]] timing_load.tcl]

# PATHS THROUGH ECO2'S LOGIC
# The spare cells that the binding took and the endpoints of the new logic
# are read from the binding's record. The run reports, at its corner, the
# worst path of CHECK_KINDS (max, min or both) to each endpoint through
# those cells, and the worst path to each output port that the new logic
# feeds through registers: axi_rdata[1] (the read term) and marker_out (the
# gate in front of sram_marker). A missing cell, endpoint or path fails.
set record [input_file SPARE_RECORD]
if {$record eq "" || [llength $::missing]} {
  puts "inputs: [join $::missing {, }]  FAIL"
  puts "0 passed, 1 failed"
  exit 1
}
source $record

set cells {}
foreach entry $used {
  lassign $entry name master role gap
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0} {
    puts "spare $name ($role) is not in the netlist  FAIL"
    puts "0 passed, 1 failed"
    exit 1
  }
  lappend cells $cell
  puts [format "spare %-24s %-22s %5s um  %s" $name $master $gap $role]
}
if {[llength $cells] == 0} {
  puts "the record names no spare cell  FAIL"
  puts "0 passed, 1 failed"
  exit 1
}
set eco_pins [get_pins -of_objects $cells]
puts "$::env(CHECK_MODE) $::env(CHECK_CORNER): [llength $cells] spare cells used ($::parasitics)"

set passed 0
set failed 0
proc result {label slack} {
  if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
    puts [format "%-52s no timed path  FAIL" $label]
    incr ::failed
  } elseif {$slack < 0} {
    puts [format "%-52s %9.1f ps  FAIL" $label $slack]
    incr ::failed
  } else {
    puts [format "%-52s %9.1f ps  pass" $label $slack]
    incr ::passed
  }
}

proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set kinds [split $::env(CHECK_KINDS) " "]
set summary {}
foreach kind $kinds {
  set word [expr {$kind eq "max" ? "setup" : "hold"}]
  foreach endpoint $endpoints {
    set pin [get_pins -quiet [join $endpoint /]]
    if {[llength $pin] == 0} {
      puts "endpoint [join $endpoint /] is not in the netlist  FAIL"
      incr failed
      continue
    }
    lappend summary [list "$word to [join $endpoint /] through the spares" \
      [worst_slack $kind -through $eco_pins -to $pin]]
    report_checks -path_delay $kind -through $eco_pins -to $pin -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2
  }
  foreach port {axi_rdata[1] marker_out} {
    set object [get_ports -quiet $port]
    if {[llength $object] == 0} {
      puts "port $port is not in the netlist  FAIL"
      incr failed
      continue
    }
    lappend summary [list "$word to port $port" [worst_slack $kind -to $object]]
    report_checks -path_delay $kind -to $object -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
}
puts "SUMMARY ($::env(CHECK_CORNER), worst slack)"
foreach entry $summary {
  result {*}$entry
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
