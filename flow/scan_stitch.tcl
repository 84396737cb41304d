source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# The tree of a flop is the net behind its buffers and inverters. Its port is
# found by going on through any logic, and through the clock pin of a clock
# gate or divider.
proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(CK)?(BUF|INV|HB)} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc clock_port {net} {
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {[$clock_pin getNet] ne "NULL"} {
        lappend queue [$clock_pin getNet]
      }
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set tree [through_buffers $clock]
  lassign [$inst getLocation] x y
  lappend flops [dict create inst $inst name [$inst getName] x $x y $y \
    tree [$tree getName] port [clock_port $tree]]
}

# CHAIN PLAN
# The level's scan.tcl gives scan_chains: chain index and the clock port
# whose flops it takes, or * for any.
source $::env(LEVEL_DIR)/scan.tcl

# Flops in a snake over upright columns, north to south and back, so that a
# chain ends on the same edge where it starts.
proc snake {members columns} {
  if {[llength $members] == 0} {
    return {}
  }
  set xs [lmap flop $members {dict get $flop x}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1, ($east - $west + 1) / double($columns))}]
  set keyed {}
  foreach flop $members {
    set column [expr {min($columns - 1, int(([dict get $flop x] - $west) / $width))}]
    set y [dict get $flop y]
    if {$column % 2 == 1} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column [expr {-$y}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Splits the flops of one clock port among its chains, west to east
set chains [dict create]
set groups [dict create]
foreach {chain port} $scan_chains {
  dict lappend groups $port $chain
}
dict for {port chain_list} $groups {
  set members {}
  foreach flop $flops {
    if {$port eq "*" || [dict get $flop port] eq $port} {
      lappend members $flop
    }
  }
  if {$port eq "*"} {
    set keyed [lmap flop $members {list [dict get $flop tree] $flop}]
    set members {}
    foreach tree [lsort -unique [lmap entry $keyed {lindex $entry 0}]] {
      set part [lmap entry $keyed {expr {[lindex $entry 0] eq $tree ? [lindex $entry 1] : [continue]}}]
      lappend members {*}[snake $part [expr {2 * [llength $chain_list]}]]
    }
  } else {
    set members [lsort -integer -command {apply {{a b} {expr {[dict get $a x] - [dict get $b x]}}}} $members]
  }
  set count [llength $chain_list]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set part [lrange $members $first $last]
    if {$port ne "*"} {
      set part [snake $part 8]
    }
    dict set chains [lindex $chain_list $index] $part
  }
}

set assigned 0
dict for {chain part} $chains {
  incr assigned [llength $part]
}
if {$assigned != [llength $flops]} {
  error "the chain plan takes $assigned of [llength $flops] scan flops"
}

# The first stage of a synchronizer samples another clock, so it never ends a
# chain, where its output would reach a port in shift, nor a run of one clock
# tree, where it would feed a lockup latch.
proc first_stage {flop} {
  return [string match {*stage1_reg*} [dict get $flop name]]
}
proc end_clear {part} {
  set length [llength $part]
  set last [expr {$length - 1}]
  while {$last > 0 && [first_stage [lindex $part $last]]} {
    incr last -1
  }
  if {$last < $length - 1} {
    set part [concat [lrange $part 0 $last-1] [lrange $part $last+1 end] [list [lindex $part $last]]]
  }
  return $part
}
dict for {chain part} $chains {
  set runs {}
  set run {}
  set run_tree ""
  foreach flop $part {
    if {$run ne "" && [dict get $flop tree] ne $run_tree} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
    set run_tree [dict get $flop tree]
  }
  lappend runs $run
  set part {}
  foreach run $runs {
    lappend part {*}[end_clear $run]
  }
  dict set chains $chain $part
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %-12s %s" chain flops lockups port last]
set total_lockups 0

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

dict for {chain part} $chains {
  if {[llength $part] == 0} {
    error "scan chain $chain has no flops"
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_tree ""
  set previous_flop ""
  set lockups 0
  foreach flop $part {
    set inst [dict get $flop inst]
    set tree [dict get $flop tree]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
    set previous_tree $tree
    set previous_flop $inst
  }

  # The scan output takes a buffer of its own in place of its tie-off
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    set inputs [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $old
    foreach net $inputs {
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
      }
      set tie [$net getFirstOutput]
      if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous_flop getLocation]
  $buffer setPlacementStatus PLACED

  incr total_lockups $lockups
  set tail [lindex $part end]
  puts $report [format "%-6s %6d %8d %-12s %s" $chain [llength $part] $lockups \
    [dict get $tail port] [dict get $tail name]]
}
close $report
puts [exec cat $::env(REPORTS)/scan_chains.txt]

# Cells added here take legal places in the repair stage
global_connect
source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(STAGE_OUT)].v
source $::env(FLOW_DIR)/checks.tcl
