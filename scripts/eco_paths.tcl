source [file join [file dirname [info script]] timing_load.tcl]

# Worst setup and hold path through the ECO's cells: the patch's gates, which
# carry the prefix, and its new registers, in the top and in every lane
set patterns [split $::env(ECO_CELLS) " "]
set cells {}
foreach pattern $patterns {
  lappend cells {*}[get_cells -quiet $pattern]
  foreach lane $::lanes {
    lappend cells {*}[get_cells -quiet $lane/$pattern]
  }
}
puts "$::env(CHECK_MODE) $::env(CHECK_CORNER): [llength $cells] ECO cells ($::parasitics)"
if {[llength $cells] == 0} {
  puts "no ECO cell found  FAIL"
  exit 1
}
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins -of_objects $cells] -format full_clock_expanded \
    -fields {slew cap} -digits 2
}
