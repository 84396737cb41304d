source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# CLOCK CELLS
# One flavour of buffer throughout the trees, so that every branch scales
# alike from corner to corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers

# TREES
# The output stage's registers keep dont_touch, which would also stop the
# tree from taking their clock pins. It is lifted while the trees are built.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept [$inst getName]
  }
}
source $::env(LEVEL_DIR)/clocks.tcl
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
source $::env(FLOW_DIR)/spare_clocks.tcl
detailed_placement
check_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# CLOCK REPORT
set clock_file $::env(REPORTS)/$::env(STAGE).clocks.txt
report_clock_latency -digits 1 > $clock_file
report_clock_skew -digits 1 >> $clock_file
report_clock_skew -hold -digits 1 >> $clock_file
puts [exec cat $clock_file]

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
