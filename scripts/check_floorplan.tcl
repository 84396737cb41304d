read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set design $::env(DESIGN)
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
set checked 0

# BAD INPUTS
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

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
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  set core_area [expr {$core_area - [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.2f%% of %.0f um2" $utilization $core_area]
if {$design eq "ppg_lane"} {
  # 62% with clock, hold and repair buffers, so no more before the tree,
  # and 62.40% at most once the tree is built. An ECO adds its cells to
  # that base, and its level gives the limit it is held to.
  set limit 62.00
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set limit 62.40
      break
    }
  }
  if {[info exists ::env(CHECK_UTILIZATION_LIMIT)] && $::env(CHECK_UTILIZATION_LIMIT) ne ""} {
    set limit $::env(CHECK_UTILIZATION_LIMIT)
  }
  set rounded [expr {round($utilization * 100) / 100.0}]
  expect {$rounded <= $limit && $utilization >= 50.0} [format "lane utilization %.2f%% is outside 50 to %.2f%%" $utilization $limit]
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
    expect {[$inst getOrient] eq "R0" && abs([um [expr {[$box yMin] - [$die yMin]}]] - 3.51) < 0.001} \
      "lane $lane is not upright on the port band, 3.51 um above the south edge"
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

# SPARE CELLS
# Groups by type, their spread over the core and their keep-outs. Once the
# clock tree is built, each spare flop must lie within 20 um of the buffer
# that drives its clock pin. Before the tree the check says so and leaves
# that item out.
set spare_types {SDFHx1 2 NAND2xp5 2 NOR2xp33 2 INVx1 2 AOI22xp5 1 OAI22xp5 1 XOR2xp5 1 BUFx2 1 HB1xp67 1 TIELOx1 12 TIEHIx1 12}
set spare_groups [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> type flavour
  expect {$flavour in {R L}} "spare [$inst getName] is $master, not R or L"
  dict lappend spare_groups $group $inst
  if {[string match SDF* $master]} {
    lappend spare_flops $inst
  }
}
expect {[dict size $spare_groups] > 0} "no spare groups"
set band_top [dict get {ppg_lane 0.0 ppg_top 3.51} $design]
set centres {}
dict for {group cells} $spare_groups {
  set counts [dict create]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $cells {
    regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> type
    dict incr counts $type
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict for {type count} $spare_types {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    expect {$found == $count} "spare group $group holds $found $type, not $count"
  }
  expect {[um [expr {$x1 - $x0}]] <= 6.0 && [um [expr {$y1 - $y0}]] <= 0.6} \
    [format "spare group %s spreads over %.1f x %.2f um" $group [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  expect {[um $y0] >= $band_top} "spare group $group lies in the port band"
  foreach macro $macros {
    set box [$macro getBBox]
    expect {!($x1 > [$box xMin] - $halo && $x0 < [$box xMax] + $halo && $y1 > [$box yMin] - $halo && $y0 < [$box yMax] + $halo)} \
      "spare group $group lies in the halo of [$macro getName]"
  }
  lappend centres [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
}

# Largest distance from a point of the standard-cell rows, on a 1 um grid,
# to the nearest group. At the top the rows of the port band and of the
# channels between the lanes hold no logic and are left out.
set reach 0.0
set far ""
set rows_from [dict get {ppg_lane 0.0 ppg_top 66.15} $design]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $rows_from} {
    continue
  }
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach} {
      set reach $nearest
      set far [format "%.1f %.1f" $x $y]
    }
  }
}

# Leaf buffer of each spare flop
set tree_built 0
foreach inst $spare_flops {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set tree_built 1
  }
}
set farthest 0.0
if {$tree_built} {
  foreach inst $spare_flops {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      expect 0 "spare flop [$inst getName] has no clock buffer"
      continue
    }
    lassign [$inst getLocation] fx fy
    lassign [[$driver getInst] getLocation] bx by
    set gap [um [expr {abs($fx - $bx) + abs($fy - $by)}]]
    set farthest [expr {max($farthest, $gap)}]
    expect {$gap <= 20.0} [format "spare flop %s lies %.1f um from its leaf buffer %s" [$inst getName] $gap [[$driver getInst] getName]]
  }
}
set summary {}
dict for {type count} $spare_types {
  set total 0
  dict for {group cells} $spare_groups {
    foreach inst $cells {
      if {[string match ${type}_* [[$inst getMaster] getName]]} {
        incr total
      }
    }
  }
  lappend summary "$total $type"
}
puts "spares: [dict size $spare_groups] groups ([join $summary {, }])"
puts [format "spares: every core point within %.1f um of a group (farthest at %s)" $reach $far]
if {$tree_built} {
  puts [format "spares: [llength $spare_flops] flops, the farthest %.1f um from its leaf buffer" $farthest]
} else {
  puts "spares: leaf distance not measured, since this database precedes the clock tree"
}

# RESULT
foreach fault [lrange $faults 0 19] {
  puts "$fault  FAIL"
}
puts "[expr {$checked - [llength $faults]}] passed, [llength $faults] failed"
if {[llength $faults] > 0} {
  exit 1
}
