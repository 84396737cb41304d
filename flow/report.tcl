# STAGE REPORT
set report_file $::env(REPORTS)/$::env(STAGE).txt
set block [ord::get_db_block]
set placed 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
# Stages on global routes or wires set their own parasitics first.
if {$placed > 0 && ![info exists parasitics_ready]} {
  estimate_parasitics -placement
}

report_design_area > $report_file
report_tns >> $report_file
report_wns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_checks -path_delay max -group_path_count 3 -format end >> $report_file
report_checks -path_delay max >> $report_file

# One line a stage: worst setup slack, total negative slack and worst hold
# slack in ps, area, utilization and the share of SLVT cells
set text [exec cat $report_file]
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization
regexp {worst slack max (\S+)} $text -> wns
regexp {tns max (\S+)} $text -> tns
set hold NaN
regexp {worst slack min (\S+)} $text -> hold
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]
set summary [open $::env(REPORTS)/summary.txt a]
puts $summary [format "%-16s wns %8.2f tns %12.2f hold %8.2f area %8.0f util %3d%% cells %6d slvt %4.1f%%" \
  $::env(STAGE) $wns $tns $hold $area $utilization $cells $slvt]
close $summary
puts [exec tail -1 $::env(REPORTS)/summary.txt]
