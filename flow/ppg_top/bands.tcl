source $::env(FLOW_DIR)/regions.tcl

# TOP REGIONS
# Each broadcast register stands over its lane, between the lane and the SRAM
# row. The seed jump engine takes the west gap of the SRAM row and the AXI
# slave, register file and run control the east gap, under the north pins.
# The pattern store's own logic is left free to gather at the SRAM pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_height 66.96
set band_bottom [expr {$lane_height + 1.08}]
set band_top [expr {79.92 - 1.08}]
for {set lane 0} {$lane < 4} {incr lane} {
  set west [expr {$lane * 138.24}]
  make_region broadcast$lane [list $west $band_bottom [expr {$west + 132.84}] $band_top] \
    [instances_matching [list "u_bcast$lane.*"]]
}

# The gaps between the SRAM column groups, from the macros' own places
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [expr {[[$inst getBBox] xMin] / double($units)}] [expr {[[$inst getBBox] xMax] / double($units)}]]
  }
}
set srams [lsort -real -index 0 $srams]
set gaps {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  set west [lindex $srams $index-1 1]
  set east [lindex $srams $index 0]
  if {$east - $west > 20} {
    lappend gaps [list [expr {$west + 2.16}] [expr {$east - 2.16}]]
  }
}
set north 129.6
lassign [lindex $gaps 0] west east
make_region jump [list $west 79.92 $east $north] [instances_matching {u_jump.*}]
lassign [lindex $gaps end] west east
make_region control [list $west 79.92 $east $north] \
  [instances_matching {u_axi.* u_regs.* u_run.* u_clocks.* u_core_reset.* u_axi_core_reset.* u_axi_reset.*}]
