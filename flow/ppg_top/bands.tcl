source $::env(FLOW_DIR)/regions.tcl

# PORT BAND
# Each tx_data and tx_fclk pin of a lane drives its port through a buffer of
# the top, placed in the band straight below the pin. Pins alternate over
# the band's rows from west to east, so that buffers of one row stand 1.5 um
# apart. Data and forwarded clock take the same cell and the same pattern
# of wires, so that their delays track. The cell is the LVT BUFx4f, whose
# rise and fall differ by 1.4 ps at the port load where BUFx4's differ by
# 5.7 ps, since a data bit's fall is compared with the forwarded clock's
# rise. The buffers are fixed and kept, since repair would otherwise size
# them one by one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set band_width [$band_master getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set band_rows 8
set band_buffers 0

set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Taps already stand in the band's rows, and a buffer that meets one moves
# to the nearer side of it.
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "BLOCK" && [$box yMax] <= ($band_rows + 1) * $row_height} {
    dict lappend taps [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
}
foreach lane [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ppg_lane" ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $lane]
  lassign [$inst getOrigin] lane_x lane_y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$box yMin] > 0} {
      continue
    }
    lappend pins [list [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x iterm
    set port_net [$iterm getNet]
    set name [string map {[ _ ] {}} [[lindex [$port_net getBTerms] 0] getName]]
    set buffer [odb::dbInst_create $block $band_master port_band_$name]
    set lane_net [odb::dbNet_create $block port_band_${name}_in]
    $iterm disconnect
    $iterm connect $lane_net
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm Y] connect $port_net
    set row [expr {1 + $index % $band_rows}]
    set left [expr {$site_width * round(double($x - $band_width / 2) / $site_width)}]
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        lassign $tap tap_left tap_right
        if {$left < $tap_right && $tap_left < $left + $band_width} {
          if {$x > ($tap_left + $tap_right) / 2 || $tap_left < $band_width} {
            set left $tap_right
          } else {
            set left [expr {$tap_left - $band_width}]
          }
        }
      }
    }
    $buffer setOrient [dict get $orients [expr {$row * $row_height}]]
    $buffer setLocation $left [expr {$row * $row_height}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $lane_net setDoNotTouch 1
    $port_net setDoNotTouch 1
    incr index
    incr band_buffers
  }
}
global_connect
puts "port band: $band_buffers buffers"

# The band is kept for the port buffers. Its blockage is soft, since taps
# and buffers stand under it, so global placement leaves it out and only
# legalization may still use it.
set band_blockage [odb::dbBlockage_create $block 0 0 [[$block getDieArea] xMax] [expr {($band_rows + 1) * $row_height}]]
$band_blockage setSoft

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
