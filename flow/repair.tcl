source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# FORWARDED INTERFACE
# The output stage stays as synthesized from here on. The data window is
# only known once the clock tree is built, and the forwarded clock's delay
# is sized for these cells.
source $::env(FLOW_DIR)/keep_window.tcl

# PORT BUFFERS
# Every port meets a buffer of its own. Port buffering leaves out the test
# inputs, which case analysis holds. Their nets get a buffer tree from the
# electrical repair below instead, which also sees their slew.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Setup repair takes out buffers that gain it nothing, these too, so each
# port's own buffer is kept from here on.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  } else {
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    [lindex $cells 0] setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers kept: $port_buffers"

# ELECTRICAL REPAIR
# A fanout limit gives scan enable and the wide selects a buffer tree before
# the clock tree is built. The test inputs are held by case analysis, so
# their port nets are named for repair, or they keep all their loads.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -case_ports
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement
global_connect

source $::env(FLOW_DIR)/report.tcl
set base [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $base.def
write_verilog -remove_cells {TAPCELL*} $base.v

set legal_placement 1
source $::env(FLOW_DIR)/checks.tcl
