source $::env(FLOW_DIR)/regions.tcl

# TOP REGIONS
# Each broadcast register stands over its lane, between the lane and the SRAM
# row. The seed jump engine takes the west gap of the SRAM row and the AXI
# slave, register file and run control the east gap, under the north pins.
# The pattern store's own logic is left free to gather at the SRAM pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo 1.08
set north [expr {[[$block getDieArea] yMax] / double($units)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend srams [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
  }
}
set srams [lsort -real -index 0 $srams]
set sram_bottom [lindex $srams 0 1]

for {set lane 0} {$lane < 4} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  set west [expr {[$box xMin] / double($units)}]
  set east [expr {[$box xMax] / double($units)}]
  set top [expr {[$box yMax] / double($units)}]
  make_region broadcast$lane [list $west [expr {$top + $halo}] $east [expr {$sram_bottom - $halo}]] \
    [instances_matching [list "u_bcast$lane.*"]]
}

# The gaps between the SRAM column groups, from the macros' own places
set gaps {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  set west [lindex $srams $index-1 2]
  set east [lindex $srams $index 0]
  if {$east - $west > 20} {
    lappend gaps [list [expr {$west + 2 * $halo}] [expr {$east - 2 * $halo}]]
  }
}
lassign [lindex $gaps 0] west east
make_region jump [list $west $sram_bottom $east $north] [instances_matching {u_jump.*}]
lassign [lindex $gaps end] west east
make_region control [list $west $sram_bottom $east $north] \
  [instances_matching {u_axi.* u_regs.* u_run.* u_clocks.* u_core_reset.* u_axi_core_reset.* u_axi_reset.*}]
