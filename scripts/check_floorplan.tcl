read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set design $::env(DESIGN)
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
set checked 0

proc um {value} {
  return [expr {$value / double($::units)}]
}

proc expect {condition text} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::faults $text
  }
}

# Port's centre {x y} in um and layer
proc port_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]]
}

proc edge_of {name} {
  lassign [port_place $name] x y
  if {$x eq ""} {
    return none
  }
  if {$y <= [um [$::die yMin]] + 0.5} {
    return south
  }
  if {$y >= [um [$::die yMax]] - 0.5} {
    return north
  }
  return side
}

# ROUTING LAYERS
# Lanes route M1 to M6, the top to M7, and no pin lies above that.
set top_layer [dict get {ppg_lane M6 ppg_top M7} $design]
expect {[lindex [split $::env(SIGNAL_LAYERS) -] 1] eq $top_layer} "signal layers $::env(SIGNAL_LAYERS) do not end at $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      expect {[[$box getTechLayer] getRoutingLevel] <= $top_level} "pin [$bterm getName] lies above $top_layer"
    }
  }
}

# UTILIZATION AND KEEP-OUTS
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  set core_area [expr {$core_area - [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {$design eq "ppg_lane"} {
  # 62% with clock, hold and repair buffers, so no more before the tree
  expect {$utilization <= 62.0 && $utilization >= 50.0} [format "lane utilization %.1f%% is outside 50 to 62%%" $utilization]
}
set halo [expr {round(1.08 * $units)}]
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      expect 0 "cell [$inst getName] lies within 1.08 um of macro [$macro getName]"
    }
  }
}

# PIN SIDES AND ORDER
if {$design eq "ppg_lane"} {
  # South: symbol-major from the west, MSB first, clocks between 47 and 48
  set last -1
  for {set symbol 0} {$symbol < 96} {incr symbol} {
    for {set bit 6} {$bit >= 0} {incr bit -1} {
      set name "tx_data\[[expr {7 * $symbol + $bit}]\]"
      expect {[edge_of $name] eq "south"} "$name is not on the south edge"
      set x [lindex [port_place $name] 0]
      expect {$x ne "" && $x > $last} "$name breaks the symbol order"
      set last $x
    }
    if {$symbol == 47} {
      set west $last
    }
    if {$symbol == 48} {
      set east [lindex [port_place "tx_data\[342\]"] 0]
    }
  }
  foreach clock {tx_fclk tx_wclk} {
    set x [lindex [port_place $clock] 0]
    expect {[edge_of $clock] eq "south" && $x > $west && $x < $east} "$clock is not between symbols 47 and 48"
  }
  set last -1
  for {set bit 0} {$bit < 192} {incr bit} {
    set name "pat_data\[$bit\]"
    set x [lindex [port_place $name] 0]
    expect {[edge_of $name] eq "north" && $x ne "" && $x > $last} "$name breaks the north order"
    set last $x
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^tx_} $name]} {
      continue
    }
    expect {[edge_of $name] eq "north"} "$name is not on the north edge"
  }
} else {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^tx_[a-z]+([0-3])} $name -> lane]} {
      set x [lindex [port_place $name] 0]
      set lane_box [[$block findInst u_lane$lane] getBBox]
      expect {[edge_of $name] eq "south" && $x > [um [$lane_box xMin]] && $x < [um [$lane_box xMax]]} \
        "$name is not on the south edge under lane $lane"
    } else {
      expect {[edge_of $name] eq "north"} "$name is not on the north edge"
    }
  }
}

# MACROS
if {$design eq "ppg_top"} {
  # Lanes on the south edge in DAC order, channels of at most 8 um
  set previous ""
  for {set lane 0} {$lane < 4} {incr lane} {
    set inst [$block findInst u_lane$lane]
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "R0" && [$box yMin] == [$die yMin]} "lane $lane is not upright on the south edge"
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      expect {$channel >= 0 && $channel <= 8.0} [format "channel west of lane %d is %.2f um" $lane $channel]
    }
    set previous $box
  }
  expect {[$die xMin] == [[[$block findInst u_lane0] getBBox] xMin] && [$die xMax] == [$previous xMax]} \
    "the top is not as wide as the lane row"

  # One SRAM row by column, mirrored pairs facing a shared channel
  set row_y ""
  set order {}
  foreach inst $macros {
    if {[regexp {u_sram_c([0-9])_b([0-9])} [$inst getName] -> column bank]} {
      lappend order [list [[$inst getBBox] xMin] $column $bank $inst]
      if {$row_y eq ""} {
        set row_y [[$inst getBBox] yMin]
      }
      expect {[[$inst getBBox] yMin] == $row_y} "SRAM [$inst getName] is out of the row"
      set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
      expect {[$inst getOrient] eq $want} "SRAM [$inst getName] is [$inst getOrient], not $want"
    }
  }
  expect {[llength $order] == 12} "[llength $order] SRAMs, not 12"
  set index 0
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry x column bank
    expect {$column == $index / 4 && $bank == $index % 4} "SRAM column $column bank $bank stands at place $index"
    incr index
  }
}

# LANE BANDS
# Units stand north to south in pipeline order, the output row on the south
# edge.
if {$design eq "ppg_lane"} {
  set previous ""
  foreach unit {u_buffer u_mapper u_rotator u_fir u_output} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $unit.* [$inst getName]]} {
        set sum [expr {$sum + [um [lindex [$inst getLocation] 1]]}]
        incr count
      }
    }
    set mean [expr {$sum / max($count, 1)}]
    puts [format "%-10s %6d cells, mean height %.1f um" $unit $count $mean]
    expect {$count > 0 && ($previous eq "" || $mean < $previous)} "$unit is not south of the unit before it"
    set previous $mean
  }
  expect {$previous < [um [$core yMin]] + 8.0} "the output row is not on the south edge"
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN, and lockup latches, to
# scan_out[k]. Every scan flop is on exactly one chain, and a lane chain
# keeps to one clock.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
# The next link of a chain: the SI or latch input, or the scan output,
# behind the buffers and inverters that repair has put on the net
proc next_link {net chain} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        return [list cell $inst]
      }
      if {$pin eq "A" && [regexp {^(CK)?(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set on_chain [dict create]
set chain_count [dict get {ppg_lane 4 ppg_top 4} $design]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  set reached 0
  while {$net ne "NULL" && $length <= 100000} {
    lassign [next_link $net $chain] kind object
    if {$kind eq "port"} {
      set reached 1
      break
    } elseif {$kind eq "cell" && [string match SDF* [[$object getMaster] getName]]} {
      dict incr on_chain [$object getName]
      incr length
      set last [$object getName]
      dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "cell"} {
      set net [[$object findITerm Q] getNet]
    } else {
      break
    }
  }
  expect {$reached} "chain $chain does not reach scan_out\[$chain\]"
  expect {$length > 0 && ![string match {*stage1_reg*} $last]} "chain $chain ends on $last"
  if {$design eq "ppg_lane"} {
    set want [expr {$chain == 0 ? "clk_core" : "tx_wclk"}]
    expect {[dict keys $clocks] eq $want} "lane chain $chain takes flops of [dict keys $clocks], not $want"
  }
  puts "chain $chain: $length flops of [dict keys $clocks], last $last"
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    expect {[dict exists $on_chain $name] && [dict get $on_chain $name] == 1} "scan flop $name is on [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : 0}] chains"
    set enable [[$inst findITerm SE] getNet]
    expect {$enable ne "NULL"} "scan flop $name has no scan enable"
  }
}

# RESULT
puts "$checked checks, [llength $faults] failed"
foreach fault [lrange $faults 0 19] {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
