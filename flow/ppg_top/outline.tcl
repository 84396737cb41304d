# TOP OUTLINE
# As wide as the lane row: four lanes with channels of 2.16 um, the two
# 1.08 um halos of the lanes on either side, so that no short row stands
# between them. The lane pitch must stay a multiple of 1.728 um, which the
# site and the vertical tracks share, so that every lane lies on the same
# tracks. The height holds the port band, the lanes, a broadcast band of at least
# 12.96 um, the SRAM row (42 um) and a 7.68 um north band for the pins. The core is the whole
# die, because the lanes stand on its east and west edges.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster ppg_lane]
set lane_width [expr {[$lane_master getWidth] / double($units)}]
set lane_height [expr {[$lane_master getHeight] / double($units)}]
set channel 2.16
set lane_pitch [expr {$lane_width + $channel}]
if {abs($lane_pitch / 1.728 - round($lane_pitch / 1.728)) > 1e-6} {
  error "lane pitch $lane_pitch um is off the 1.728 um grid"
}
set die_width [expr {4 * $lane_width + 3 * $channel}]

# PORT BAND
# Each tx port of a lane gets a buffer of the top below the lane, in a band
# along the south edge. A lane's 673 buffers (BUFx4f, 0.432 um) fill 291 um
# of row under its 125.7 um, 2.3 rows at full density. Eight rows (2.16 um)
# hold them at 29%, so that each can stand under its own pin with room for
# the router, and the 1.08 um that rows keep clear of a macro lies between
# the band and the lanes' pins. The row on the die edge holds only taps,
# because its ground rail lies on the edge, where the grid puts no via.
set band_rows 8
set port_band [expr {($band_rows + 1) * 0.27 + 1.08}]
# The SRAM row stands on a multiple of 2.16 um, where rows and M4 tracks
# meet, so that the SRAMs' M4 pins lie on tracks.
set sram_y [expr {2.16 * ceil(($port_band + $lane_height + 12.96) / 2.16)}]
set die_height [expr {$sram_y + 42.0 + 7.68}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
