source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO)

# The released cells, fill aside, as they stand before the patch
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Pins of each signal net, so that the nets that the patch changes can be
# routed again
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set released_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_nets [$net getName] [net_pins $net]
  }
}

# NEW PORTS
foreach {port direction} $eco_new_ports {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
  }
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType [string toupper $direction]
  $bterm setSigType SIGNAL
}

# Each new pin goes on the edge and layer of its counterpart, halfway to the
# next pin of that layer, so that no released pin moves.
proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) ne ""} {
  source $::env(ECO_PINS)
  foreach {port counterpart} $eco_pin_places {
    lassign [pin_box [$block findBTerm $counterpart]] layer x y
    set next ""
    foreach bterm [$block getBTerms] {
      if {[llength [$bterm getBPins]] == 0 || [$bterm getName] eq $port} {
        continue
      }
      lassign [pin_box $bterm] other_layer other_x other_y
      if {$other_layer eq $layer && $other_y == $y && $other_x > $x && ($next eq "" || $other_x < $next)} {
        set next $other_x
      }
    }
    if {$next eq ""} {
      error "no pin east of $counterpart on [$layer getName]"
    }
    set grid [[$block findTrackGrid $layer] getGridX]
    set origin [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $origin}]
    set middle [expr {$origin + round(($x + $next) / 2.0 / $pitch - $origin / double($pitch)) * $pitch}]
    place_pin -pin_name $port -layer [$layer getName] -location [list [expr {$middle / double($units)}] [expr {$y / double($units)}]] \
      -force_to_die_boundary
    puts "pin $port on [$layer getName] at [expr {$middle / double($units)}] um, beside $counterpart"
  }
}

# Names in the database keep the bus brackets of a register's name escaped,
# as the released cells have them, so that the SPEF and the netlist that
# are written from it name the same objects.
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

# NETS OF THE PATCH
# A net of the patched netlist is a released net where the patch found one
# with the same function, a port's net, or a new net.
set patch_nets [dict create]
proc patch_net {name} {
  global block patch_nets eco_leaves prefix
  if {[dict exists $patch_nets $name]} {
    return [dict get $patch_nets $name]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[dict exists $eco_leaves $name]} {
    set leaf [dict get $eco_leaves $name]
    switch [lindex $leaf 0] {
      net {
        set net [$block findNet [lindex $leaf 1]]
        if {$net eq "NULL"} {
          error "released net [lindex $leaf 1] is missing"
        }
      }
      port {
        set net [[$block findBTerm [lindex $leaf 1]] getNet]
      }
      register {
        set inst [find_inst [lindex $leaf 1]]
        if {$inst eq "NULL"} {
          error "released register [lindex $leaf 1] is missing"
        }
        set iterm [$inst findITerm [lindex $leaf 2]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [db_name "${prefix}_[lindex $leaf 1]_[lindex $leaf 2]"]]
          $iterm connect $net
        }
      }
      default {
        error "leaf $leaf of net $name is not handled"
      }
    }
  } else {
    set net [odb::dbNet_create $block [db_name "${prefix}_$name"]]
  }
  dict set patch_nets $name $net
  return $net
}

# NEW CELLS
# Registers keep their names and become scan flops, as in the released flow.
# Gates take the prefix, since their names may repeat released ones.
set new_cells {}
set new_registers {}
foreach {name master} $eco_cells {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    set master "SDF${edge}x${size}_ASAP7_75t_$flavour"
    set cell_name [db_name $name]
    lappend new_registers $name
  } else {
    set cell_name [db_name "${prefix}_$name"]
  }
  if {[$block findInst $cell_name] ne "NULL"} {
    error "cell $cell_name is already in the released design"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
  dict set new_cells $name $inst
}
foreach {name pin net} $eco_pins {
  [[dict get $new_cells $name] findITerm $pin] connect [patch_net $net]
}

# PORT BUFFERS
# Each new port meets its logic through a buffer of its own, as the released
# ports do.
set port_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach {port direction} $eco_new_ports {
  set port_net [[$block findBTerm $port] getNet]
  set inner [odb::dbNet_create $block "${prefix}_${direction}_$port"]
  set buffer [odb::dbInst_create $block $port_master "${prefix}_${direction}_buffer_$port"]
  if {$direction eq "input"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
  } else {
    set driver [$port_net getFirstOutput]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
  }
  dict set new_cells "${direction}_buffer_$port" $buffer
}

# CHANGED INPUTS
# Each released register input whose cone changed is moved to its new cone.
# The nets that it leaves are kept for the sweep below.
set left_nets {}
set rewired {}
foreach {point net} $eco_changed {
  lassign $point kind name pin
  if {$kind eq "port"} {
    if {[[$block findBTerm $name] getNet] ne [patch_net $net]} {
      error "output port $name would need a new driver"
    }
    continue
  }
  if {[dict exists $new_cells $name]} {
    continue
  }
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net]
  if {$old ne "NULL"} {
    lappend left_nets [$old getName]
  }
  lappend rewired "$name/$pin"
}

# DEAD GATES
# Gates that now drive nothing are removed, back through their inputs.
# Spare cells drive nothing by design and stay.
set removed {}
while {[llength $left_nets] > 0} {
  set net [$block findNet [lindex $left_nets 0]]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} [$master getName]] || [$master isBlock]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set inputs {}
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    } elseif {$other ne $net && [llength [$other getITerms]] > 1} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend left_nets {*}$inputs
}

# FIRST PLACES
# A new cell starts at the mean place of the released pins on its nets.
# Nets of more than 16 pins, which spread over the level, count only for a
# cell that has no other. Cells that see only new cells follow in later
# rounds. Cells in fixed keep their places and count as released.
proc first_places {cells fixed} {
  global block released
  set core [$block getCoreArea]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set placed [dict create]
  foreach inst $fixed {
    dict set placed [$inst getName] 1
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      set nets {}
      set wide {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        if {[llength [$net getITerms]] > 16} {
          lappend wide $net
        } else {
          lappend nets $net
        }
      }
      if {[llength $nets] == 0} {
        set nets $wide
      }
      foreach net $nets {
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $released $other_name] || [dict exists $placed $other_name]} {
            set box [$other getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[llength [$bterm getBPins]] > 0} {
            lassign [pin_box $bterm] layer x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

first_places [dict values $new_cells] {}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register joins a released leaf of the tree that clocks the released
# register sharing its clock in the patched netlist: the leaf whose buffer
# lies nearest and that has load to spare, up to the most flops that the
# tree builder gave any leaf of that tree. A register more than 16 um from
# that buffer moves next to it, so that it stays within 20 um once legal,
# and its data wires take the distance. A leaf
# buffer of its own, hung on a distant branch, added about 100 ps of branch
# wire to the top's clk_axi tree, and a long leaf wire gave a synchronizer
# flop a 167 ps clock slew. The register then goes into the scan chain right
# after the nearest flop on its tree.
proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [$driver getInst]
    if {![regexp {^(CK)?(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return $net
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend flops $inst
  }
}

# Leaf nets of each tree, with their buffer and flop count
set leaves [dict create]
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set tree [through_buffers $leaf]
  if {![dict exists $leaves $tree $leaf]} {
    dict set leaves $tree $leaf [list [$driver getInst] 0]
  }
  lassign [dict get $leaves $tree $leaf] buffer count
  dict set leaves $tree $leaf [list $buffer [incr count]]
}

set leaf_reach [expr {20 * $units}]
set move_reach [expr {16 * $units}]
set register_leaf [dict create]
set chains_changed {}
set registers_moved {}
foreach name $new_registers {
  set inst [dict get $new_cells $name]
  set peer [find_inst [dict get $eco_clock_peer $name]]
  set tree [through_buffers [[$peer findITerm CLK] getNet]]
  if {![dict exists $leaves $tree]} {
    error "no clock leaf for $name"
  }

  # Clock leaf
  set most 0
  dict for {leaf entry} [dict get $leaves $tree] {
    set most [expr {max($most, [lindex $entry 1])}]
  }
  set nearest ""
  dict for {leaf entry} [dict get $leaves $tree] {
    lassign $entry buffer count
    if {$count >= $most} {
      continue
    }
    set gap [distance $buffer $inst]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $leaf $buffer $count]
    }
  }
  if {$nearest eq ""} {
    error "no leaf of [$tree getName] has load to spare for $name"
  }
  lassign $nearest gap leaf buffer count
  if {$gap > $move_reach} {
    $inst setLocation {*}[$buffer getLocation]
    lappend registers_moved "[$inst getName] [format %.1f [expr {$gap / double($units)}]] um to [$buffer getName]"
  }
  [$inst findITerm CLK] connect $leaf
  dict set leaves $tree $leaf [list $buffer [incr count]]
  dict set register_leaf $name $buffer
}

# The new gates are placed again around the registers' final places.
set new_gates {}
dict for {name inst} $new_cells {
  if {![dict exists $register_leaf $name]} {
    lappend new_gates $inst
  }
}
first_places $new_gates [lmap name $new_registers {dict get $new_cells $name}]

foreach name $new_registers {
  set inst [dict get $new_cells $name]
  set leaf [[$inst findITerm CLK] getNet]
  set tree [through_buffers $leaf]
  set tree_flops {}
  foreach flop $flops {
    if {$flop ne $inst && [through_buffers [[$flop findITerm CLK] getNet]] eq $tree} {
      lappend tree_flops $flop
    }
  }

  # Scan chain
  set candidates {}
  foreach flop $tree_flops {
    lappend candidates [list [distance $flop $inst] $flop]
  }
  set stitched 0
  foreach entry [lsort -integer -index 0 $candidates] {
    set flop [lindex $entry 1]
    set chain_net [[$flop findITerm QN] getNet]
    set next {}
    foreach iterm [$chain_net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      continue
    }
    set next_si [lindex $next 0]
    set next_flop [$next_si getInst]
    if {![string match SDF* [[$next_flop getMaster] getName]]
        || [through_buffers [[$next_flop findITerm CLK] getNet]] ne $tree} {
      continue
    }
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
    set own_net [[$inst findITerm QN] getNet]
    if {$own_net eq "NULL"} {
      set own_net [odb::dbNet_create $block [db_name "${prefix}_scan_$name"]]
      [$inst findITerm QN] connect $own_net
    }
    $next_si disconnect
    $next_si connect $own_net
    [$inst findITerm SI] connect $chain_net
    lappend flops $inst
    lappend chains_changed "[$inst getName] after [$flop getName], before [$next_flop getName], clock [$leaf getName]"
    set stitched 1
    break
  }
  if {!$stitched} {
    error "no chain place for $name"
  }
}

# CHAINS
# Each chain is traced from its scan input to its scan output buffer, and its
# length written in the stitch report's form for the scan shift check.
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %-12s %s" chain flops lockups port last]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL"} {
    break
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set last ""
  while {1} {
    # The next scan pin, behind any port, hold or repair buffers on the way,
    # which a long scan wire of the 1.25 GHz top holds eight of
    set next ""
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && $next eq "" && [llength $frontier] > 0} {incr depth} {
      set buffered {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) || ($inst eq $out_buffer && $pin eq "A")} {
            set next $iterm
            break
          }
          if {[regexp {^(CK)?(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend buffered [[$inst findITerm Y] getNet]
          }
        }
        if {$next ne ""} {
          break
        }
      }
      set frontier $buffered
    }
    if {$next eq ""} {
      error "scan chain $chain ends at net [$net getName]"
    }
    set inst [$next getInst]
    if {$inst eq $out_buffer} {
      break
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  puts $report [format "%-6s %6d %8d %-12s %s" $chain $flops $lockups - [$last getName]]
}
close $report
puts [exec cat $::env(REPORTS)/scan_chains.txt]

# LEGAL PLACES
# Released cells are locked, so that only the new cells move.
global_connect
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 2]
  }
}
check_placement

# Every new register must still lie within reach of its leaf buffer once legal.
set farthest 0
dict for {name buffer} $register_leaf {
  set gap [distance [dict get $new_cells $name] $buffer]
  if {$gap > $leaf_reach} {
    error "$name lies [expr {$gap / double($units)}] um from its leaf buffer [$buffer getName]"
  }
  set farthest [expr {max($farthest, $gap)}]
}

# REPORT
set report [open $::env(REPORTS)/$::env(STAGE).txt w]
puts $report "cells added [dict size $new_cells]"
dict for {name inst} $new_cells {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] {expr {$value / double($units)}}]"
}
puts $report "cells removed [llength $removed]"
foreach entry $removed {
  puts $report "  $entry"
}
puts $report "register inputs moved to new cones [llength $rewired]"
foreach entry $rewired {
  puts $report "  $entry"
}
puts $report "registers moved to their clock leaf [llength $registers_moved], farthest from its leaf buffer [format %.1f [expr {$farthest / double($units)}]] um"
foreach entry $registers_moved {
  puts $report "  $entry"
}
puts $report "scan flops added to chains [llength $chains_changed]"
foreach entry $chains_changed {
  puts $report "  $entry"
}
close $report
puts [exec cat $::env(REPORTS)/$::env(STAGE).txt]

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $released_nets $name] || [dict get $released_nets $name] ne [net_pins $net])} {
    lappend touched $name
  }
}
set nets_file [open [file rootname $::env(STAGE_OUT)].nets w]
puts $nets_file [join [lsort $touched] "\n"]
close $nets_file
set cells_file [open [file rootname $::env(STAGE_OUT)].cells w]
puts $cells_file [join [lsort [lmap inst [dict values $new_cells] {$inst getName}]] "\n"]
close $cells_file
puts "nets with new or fewer pins [llength $touched]"

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
