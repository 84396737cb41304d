# LANES
# Lane K stands over the port band, west to east in DAC order.
set block [ord::get_db_block]
foreach lane [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ppg_lane" ? [$inst getName] : [continue]}}]] {
  if {![regexp {u_lane([0-9])$} $lane -> index]} {
    error "lane instance $lane has no index"
  }
  place_macro -macro_name $lane -location [list [expr {$index * $lane_pitch}] $port_band] -orientation R0 -exact
}

# SRAM ROW
# One row across the middle, by column: column c's four banks stand over the
# c-th third of the die, since they hold the symbols that each lane takes at
# the same third of its width. Within a column the banks pair up, the first
# of a pair mirrored (MY) so that both pin edges face the channel between
# them, which holds their wiring and hold buffers.
set sram_width 16.72
set pin_channel 8.0
set back_gap 2.16
set group_width [expr {4 * $sram_width + 2 * $pin_channel + $back_gap}]
set step 0.432
foreach sram [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}}] {
  if {![regexp {u_sram_c([0-9])_b([0-9])} $sram -> column bank]} {
    error "SRAM instance $sram has no column and bank"
  }
  set centre [expr {$die_width * (2 * $column + 1) / 6.0}]
  set x [expr {$centre - $group_width / 2 + ($bank / 2) * (2 * $sram_width + $pin_channel + $back_gap)}]
  if {$bank % 2 == 1} {
    set x [expr {$x + $sram_width + $pin_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set x [expr {$step * round($x / $step)}]
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation -exact
}
