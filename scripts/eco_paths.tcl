source [file join [file dirname [info script]] timing_load.tcl]
lane_crossings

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

# READ-BACK PATHS
# The read cones that the ECO changes end at axi_rdata, whose worst paths in
# the clk_axi group can lie below another ECO path. Every read data bit also
# carries the staging words from clk_core, so each bit's worst path is given
# from both clocks.
set read_pins [get_pins -quiet u_axi.axi_rdata*/D]
if {[llength $read_pins] == 0} {
  puts "no read data register u_axi.axi_rdata*  FAIL"
  exit 1
}
set eco_pins [get_pins -of_objects $cells]
puts "read-back: [llength $read_pins] read data registers"
foreach kind {max min} {
  report_checks -path_delay $kind -through $eco_pins -to $read_pins -group_path_count [llength $read_pins] \
    -endpoint_path_count 1 -format end -digits 2
}
foreach clock {clk_core clk_axi} {
  report_checks -path_delay max -from [get_clocks $clock] -through $eco_pins -to $read_pins \
    -group_path_count [llength $read_pins] -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 2
}
