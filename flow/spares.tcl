source $::env(FLOW_DIR)/load.tcl

# SPARE CELLS
# Groups of unused cells that a later change in metal alone can take. Each
# group is one compact cluster of two rows: two scan flops, two NAND2, two
# NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer and a hold
# buffer, all RVT. Every gate input and each flop's D sits on a tie cell of
# its own beside the gate; the outputs stay open. Repair takes back its
# buffer removal wherever a tie cell drives several pins that it may not
# part, as kept spares are, which left the lane 0.5% fuller. The flops get
# scan enable and their clock here and join the chains of their clock in
# the next stage, and the tree builder clocks them as it clocks every
# register.
#
# The level's spares.tcl gives spare_groups (target x, y in um and the
# flops' clock) and spare_keepouts (boxes in um that no group may touch).
# Each group goes to the nearest place at its target where both its rows
# are free of macros and their halo, blockages, fixed cells and the
# keep-outs. Names start with spare_g<index>_, so that every later script
# finds them.

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(LEVEL_DIR)/spares.tcl

proc dbu {value} {
  return [expr {round($value * $::units)}]
}
proc um {value} {
  return [expr {$value / double($::units)}]
}

set flavour _ASAP7_75t_R
set row_a {flop0 SDFHx1 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33 inv0 INVx1 inv1 INVx1}
set row_b {flop1 SDFHx1 aoi AOI22xp5 oai OAI22xp5 xor XOR2xp5 buf BUFx2 hold HB1xp67}
set high_cells {aoi oai xor buf hold}

# Tied inputs of a spare master
proc tied_pins {master} {
  if {[string match SDF* [$master getName]]} {
    return D
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
proc row_width {row} {
  set tie [[$::db findMaster TIELOx1$::flavour] getWidth]
  set width 0
  foreach {kind cell} $row {
    set master [$::db findMaster $cell$::flavour]
    incr width [expr {[$master getWidth] + [llength [tied_pins $master]] * $tie}]
  }
  return $width
}
set group_width [expr {max([row_width $row_a], [row_width $row_b])}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# FREE SPACE
# Rows as boxes with their orientation, and the boxes that no group may
# touch: macros with their 1.08 um halo, blockages, fixed cells and the
# level's keep-outs.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set halo [dbu 1.08]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach keepout $spare_keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend obstacles [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
# The orientation of the row that holds x0..x1 at y, or "" if none does
proc row_at {x0 x1 y} {
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $orient
    }
  }
  return ""
}

# A place for a group's lower-left corner near x, y (dbu), or {} if none
# lies within the search's reach
set core [$block getCoreArea]
proc group_place {x y} {
  set core $::core
  set width $::group_width
  set height $::row_height
  set base_x [expr {[$core xMin] + $::site_width * round(($x - $width / 2 - [$core xMin]) / double($::site_width))}]
  set base_y [expr {[$core yMin] + $height * round(($y - $height - [$core yMin]) / double($height))}]
  for {set reach 0} {$reach <= 200} {incr reach} {
    set found {}
    for {set dy [expr {-min($reach, 40)}]} {$dy <= min($reach, 40)} {incr dy} {
      foreach dx [lsort -unique [list [expr {$reach - abs($dy)}] [expr {abs($dy) - $reach}]]] {
        if {abs($dx) + abs($dy) != $reach} {
          continue
        }
        set gx [expr {$base_x + $dx * $::site_width * 4}]
        set gy [expr {$base_y + $dy * $height}]
        set x1 [expr {$gx + $width}]
        set y2 [expr {$gy + 2 * $height}]
        if {$gx < [$core xMin] || $x1 > [$core xMax] || $gy < [$core yMin] || $y2 > [$core yMax]} {
          continue
        }
        if {[row_at $gx $x1 $gy] eq "" || [row_at $gx $x1 [expr {$gy + $height}]] eq ""} {
          continue
        }
        if {[overlaps $gx $gy $x1 $y2]} {
          continue
        }
        lappend found [list $gx $gy]
      }
    }
    if {[llength $found] > 0} {
      return [lindex [lsort -index 0 -integer $found] 0]
    }
  }
  return {}
}

# CLOCKS AND REGISTERS
# A group's flops take the clock net of the level's ordinary registers of
# that clock (spare_clock_net in the level's spares.tcl). Where fewer than
# six such registers lie within 12 um of the target, the target moves to
# the mean of its six nearest, so that the tree builder gives the spare
# flops a leaf close by.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend sinks [$inst getLocation]
    }
  }
  return $sinks
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set report [open $::env(REPORTS)/spares.txt w]
puts $report [format "%-10s %-8s %9s %9s %9s %9s %8s" group clock target_x target_y x y moved_um]
set index 0
set spare_area 0.0
foreach group $spare_groups {
  lassign $group target_x target_y clock
  set clock_net [spare_clock_net $clock]
  set sinks [clock_sinks $clock_net]
  if {[llength $sinks] < 10} {
    error "clock $clock reaches only [llength $sinks] scan flops on [$clock_net getName]"
  }
  set x [dbu $target_x]
  set y [dbu $target_y]
  set near [lsort -real -index 0 [lmap sink $sinks {
    lassign $sink sx sy
    list [expr {hypot($sx - $x, $sy - $y)}] $sx $sy
  }]]
  if {[lindex $near 5 0] > [dbu 12.0]} {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry [lrange $near 0 5] {lindex $entry 1}]] / 6.0)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry [lrange $near 0 5] {lindex $entry 2}]] / 6.0)}]
  }
  set place [group_place $x $y]
  if {$place eq ""} {
    error "spare group $index finds no free place near $target_x $target_y um"
  }
  lassign $place gx gy
  set prefix spare_g${index}_
  foreach row [list $row_a $row_b] row_y [list $gy [expr {$gy + $row_height}]] {
    set cx $gx
    set orient [row_at $gx [expr {$gx + $group_width}] $row_y]
    foreach {kind cell} $row {
      set master [$db findMaster $cell$flavour]
      set tie_master [$db findMaster [expr {$kind in $high_cells ? "TIEHIx1" : "TIELOx1"}]$flavour]
      set tie_pin [expr {$kind in $high_cells ? "H" : "L"}]
      set inst [odb::dbInst_create $block $master $prefix$kind]
      set cells [list $inst]
      foreach pin [tied_pins $master] {
        set tie [odb::dbInst_create $block $tie_master $prefix${kind}_tie$pin]
        set net [odb::dbNet_create $block $prefix${kind}_$pin]
        [$tie findITerm $tie_pin] connect $net
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch 1
        lappend cells $tie
      }
      if {[string match flop* $kind]} {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
      }
      foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $cx $row_y
        $cell setPlacementStatus FIRM
        incr cx [[$cell getMaster] getWidth]
        set spare_area [expr {$spare_area + [um [[$cell getMaster] getWidth]] * [um [[$cell getMaster] getHeight]]}]
        # Gates and tie cells are kept from repair. A flop stays free, since
        # its scan pins are still to be connected and the tree builder takes
        # its clock pin; the stage checks see that it keeps place and master.
        $cell setDoNotTouch [expr {$cell ne $inst || ![string match flop* $kind]}]
      }
    }
  }
  puts $report [format "%-10s %-8s %9.2f %9.2f %9.2f %9.2f %8.2f" g$index $clock $target_x $target_y \
    [um $gx] [um $gy] [expr {hypot([um $gx] + [um $group_width] / 2 - $target_x, [um $gy] + [um $row_height] - $target_y)}]]
  incr index
}
puts $report [format "%d groups, %.2f um2" $index $spare_area]
close $report
puts [exec cat $::env(REPORTS)/spares.txt]

# LEGALIZATION
# The design's cells take legal places around the fixed groups.
global_connect
detailed_placement
check_placement

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
set legal_placement 1
source $::env(FLOW_DIR)/checks.tcl
