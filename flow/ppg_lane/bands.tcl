source $::env(FLOW_DIR)/regions.tcl

# LANE BANDS
# The pipeline runs from the north pins to the south pins in five bands, each
# as high as its units' share of the cell area, so most wires run north to
# south. Only the rotator and the PRBS state cross the width.
set bands {
  input    {u_input.* u_buffer.* u_core_sync_* u_wclk_sync_* u_config.*}
  prbs     {u_prbs.* u_mapper.*}
  rotator  {u_rotator.*}
  fir      {u_fir.*}
  output   {u_output.*}
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($units)}]
set east [expr {[$core xMax] / double($units)}]
set north [expr {[$core yMax] / double($units)}]
set south [expr {[$core yMin] / double($units)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

set members [dict create]
set total 0.0
foreach {band patterns} $bands {
  dict set members $band [instances_matching $patterns]
  set total [expr {$total + [cell_area [dict get $members $band]]}]
}

# Bands take 92% of the height. The gaps between them hold the cells of no
# unit and the buffers that placement adds, since no region admits those.
set fill 0.92
set gaps [expr {[llength $bands] / 2 - 1}]
set gap [expr {$row * round((1 - $fill) * ($north - $south) / $gaps / $row)}]
set usable [expr {$north - $south - $gaps * $gap}]
set middle [expr {($west + $east) / 2}]
set forward_west [expr {$middle - 2.16}]
set forward_east [expr {$middle + 2.16}]
set forward_top [expr {$south + 4 * $row}]

set top $north
foreach {band patterns} $bands {
  set share [expr {[cell_area [dict get $members $band]] / $total}]
  set bottom [expr {$south + $row * round(($top - $share * $usable - $south) / $row)}]
  if {$band eq "output"} {
    # The forwarded clock's gate and delay cells keep the middle of the row
    make_region $band [list $west $south $forward_west $top $forward_east $south $east $top] [dict get $members $band]
  } else {
    make_region $band [list $west $bottom $east $top] [dict get $members $band]
  }
  set top [expr {$bottom - $gap}]
}

# FORWARDED CLOCK
# The gate and its delay cells sit in the middle of the output row, between
# the two clock pins.
make_region forward [list $forward_west $south $forward_east $forward_top] \
  [instances_matching {u_output.u_fclk_gate.* u_output.u_fclk_delay.*}]
