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

# Utilization to two decimals, standard cells over the core less macros,
# with fill and decap left out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set core_area [expr {[[$block getCoreArea] dx] / double($units) * [[$block getCoreArea] dy] / double($units)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_area [expr {[$master getWidth] / double($units) * [$master getHeight] / double($units)}]
  if {[$master isBlock]} {
    set core_area [expr {$core_area - $master_area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $master_area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set slvt [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]
set summary [open $::env(REPORTS)/summary.txt a]
puts $summary [format "%-16s wns %8.2f tns %12.2f hold %8.2f area %8.0f util %6.2f%% cells %6d slvt %4.1f%%" \
  $::env(STAGE) $wns $tns $hold $area $utilization $cells $slvt]
close $summary
puts [exec tail -1 $::env(REPORTS)/summary.txt]
