source $::env(FLOW_DIR)/load.tcl
source $::env(SPARE_PATCH)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reach [expr {$::env(SPARE_REACH) * $units}]
set prefix $::env(ECO)

# Names in the database keep a register's bus brackets escaped.
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "cell $name is not in the layout"
  }
  return $inst
}
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  error "net $name is not in the layout"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [format %.1f [expr {$value / double($::units)}]]
}

# Pin sets of every signal net, to find the nets that the binding changes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set start_pins [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
    set wire [$net getWire]
    dict set start_wires [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count] [$wire getLength]]}]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# FREE SPARES
# A spare is free while every input but a flop's scan and clock pins sits on
# a tie cell and its output drives nothing but the scan chain.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z]+?)\d*$} [$inst getName] -> group kind] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && !($kind eq "flop" && $pin in {SI SE CLK}) && ![tie_driven $net]} {
      set is_free 0
    }
    if {[$iterm isOutputSignal] && $kind ne "flop" && [llength [$net getITerms]] > 1} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "free spares $kind [llength $insts]"
}

# Nearest free spare of a kind, for the target place and the clock tree
# given, taken out of the free list
proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [$driver getInst]
    if {![regexp {^(CK)?(BUF|INV|HB)} [[$cell getMaster] getName]] || [[$cell findITerm A] getNet] eq "NULL"} {
      return $net
    }
    set net [[$cell findITerm A] getNet]
  }
}
proc take_spare {kind target {tree ""}} {
  global free reach
  lassign $target x y
  set best ""
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {$tree ne "" && [through_buffers [[$inst findITerm CLK] getNet]] ne $tree} {
      continue
    }
    lassign [centre $inst] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    set near [expr {$best eq "" ? "none" : "the nearest lies [um [lindex $best 0]] um away"}]
    error "no free $kind spare within $::env(SPARE_REACH) um of ([um $x], [um $y]) um: $near"
  }
  lassign $best gap inst
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  $inst setDoNotTouch 0
  return [list $inst $gap]
}

# Place of a source: its driver, the bound spare or the new register
proc source_place {source} {
  global bound
  lassign $source kind name
  switch $kind {
    net {
      set driver [[find_net $name] getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      return [centre [$driver getInst]]
    }
    new - gate {
      return [centre [dict get $bound $name]]
    }
  }
  return ""
}
proc mean_place {places} {
  set places [lsearch -all -inline -not -exact $places ""]
  set count [llength $places]
  return [list [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double($count))}]]
}

# Net of a source once bound
proc source_net {source} {
  global bound outputs
  lassign $source kind name
  switch $kind {
    net {
      return [find_net $name]
    }
    new {
      return [[[dict get $bound $name] findITerm QN] getNet]
    }
    gate {
      return [dict get $outputs $name]
    }
  }
  error "source $source has no net"
}

# Own place of a gate of a tree: the mean of its inputs' drivers and, for the
# tree's last gate, its loads. An input from a gate not yet bound counts at
# the place given.
proc gate_target {gate gates last_loads {unbound ""}} {
  global bound
  set places {}
  foreach {pin source} [lindex $gate 2] {
    if {[lindex $source 0] eq "gate" && ![dict exists $bound [lindex $source 1]]} {
      lappend places $unbound
    } else {
      lappend places [source_place $source]
    }
  }
  if {[lindex $gate 0] eq [lindex [lindex $gates end] 0]} {
    lappend places {*}$last_loads
  }
  return [mean_place $places]
}

# Free spares of one group for the given gates of a tree: the group nearest
# their targets whose spares each lie within reach of their gate's own
# target, taken out of the free list, or an empty dict
proc take_group {part gates last_loads} {
  global free reach
  set members [dict create]
  dict for {kind insts} $free {
    foreach inst $insts {
      regexp {^spare_g(\d+)_} [$inst getName] -> group
      dict lappend members $group [list $kind $inst]
    }
  }
  set best ""
  dict for {group entries} $members {
    set picked [dict create]
    set places {}
    foreach gate $part {
      set kind [lindex $gate 1]
      set left [lsearch -all -inline -index 0 -exact $entries $kind]
      set taken [expr {[dict exists $picked $kind] ? [llength [dict get $picked $kind]] : 0}]
      if {$taken >= [llength $left]} {
        set picked ""
        break
      }
      dict lappend picked $kind [lindex $left $taken 1]
      lappend places [centre [lindex $left $taken 1]]
    }
    if {$picked eq ""} {
      continue
    }
    set centre [mean_place $places]
    set total 0
    set taken [dict create]
    foreach gate $part {
      set kind [lindex $gate 1]
      set index [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
      dict set taken $kind [expr {$index + 1}]
      lassign [centre [lindex [dict get $picked $kind] $index]] sx sy
      lassign [gate_target $gate $gates $last_loads $centre] tx ty
      set gap [expr {abs($sx - $tx) + abs($sy - $ty)}]
      if {$gap > $reach} {
        set total ""
        break
      }
      set total [expr {$total + $gap}]
    }
    if {$total ne "" && ($best eq "" || $total < [lindex $best 0])} {
      set best [list $total $picked]
    }
  }
  if {$best eq ""} {
    return [dict create]
  }
  dict for {kind insts} [lindex $best 1] {
    foreach inst $insts {
      dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
      $inst setDoNotTouch 0
    }
  }
  return [lindex $best 1]
}

# Binds a tree of spare gates, inputs first. The tree goes into one spare
# group where one group within reach holds all its kinds, so that no wire
# of the tree runs between groups. Otherwise the gates nearest the output
# share a group, as many as one group holds, and each other gate takes the
# free spare nearest its own inputs.
set bound [dict create]
set outputs [dict create]
set used {}
proc bind_tree {gates last_loads role} {
  global bound outputs used prefix block
  set group [dict create]
  set grouped {}
  for {set first 0} {$first < [llength $gates] - 1} {incr first} {
    set group [take_group [lrange $gates $first end] $gates $last_loads]
    if {[dict size $group]} {
      set grouped [lmap gate [lrange $gates $first end] {lindex $gate 0}]
      break
    }
  }
  foreach gate $gates {
    lassign $gate id kind pins
    if {$id in $grouped} {
      set inst [lindex [dict get $group $kind] 0]
      dict set group $kind [lrange [dict get $group $kind] 1 end]
      dict set bound $id $inst
      lassign [centre $inst] sx sy
      lassign [gate_target $gate $gates $last_loads [centre $inst]] tx ty
      set gap [expr {abs($sx - $tx) + abs($sy - $ty)}]
    } else {
      lassign [take_spare $kind [gate_target $gate $gates $last_loads]] inst gap
      dict set bound $id $inst
    }
    foreach {pin source} $pins {
      if {[lindex $source 0] eq "tie"} {
        continue
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [source_net $source]
    }
    set net [odb::dbNet_create $block "${prefix}_[$inst getName]"]
    [$inst findITerm Y] connect $net
    dict set outputs $id $net
    lappend used [list [$inst getName] [[$inst getMaster] getName] $role [um $gap]]
  }
}

# WAYS
# Of the proved ways for each changed input, the one whose join net has the
# most setup slack before the change is taken, so that the join stays off
# the critical paths.
extract_parasitics -ext_model_file $rules -for_timing
set chosen [dict create]
foreach way $spare_ways {
  lassign $way index point way_index cost depth join_net moved output gates
  set driver [[find_net $join_net] getFirstOutput]
  set slack 1e9
  if {$driver ne "NULL"} {
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  }
  puts "way $way_index of [lindex $point 1]: join $join_net, $cost gates, slack $slack"
  if {![dict exists $chosen $index] || $cost < [lindex [dict get $chosen $index] 0]
      || ($cost == [lindex [dict get $chosen $index] 0] && $slack > [lindex [dict get $chosen $index] 1])} {
    dict set chosen $index [list $cost $slack $way]
  }
}
# NEW REGISTERS
# Each new register is a free spare flop on the clock tree of a released
# register of its clock, nearest the drivers of its D cone. It keeps its
# clock leaf, scan enable and place in the chain.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  return [tcl::mathfunc::max 0 {*}$arrivals]
}

# Depth of each source of a tree, in gates from the tree's output
proc tree_depths {output gates {level 0} {depths {}}} {
  if {[lindex $output 0] ne "gate"} {
    set key [lrange $output 0 1]
    if {![dict exists $depths $key] || [dict get $depths $key] < $level} {
      dict set depths $key $level
    }
    return $depths
  }
  set gate [lsearch -inline -index 0 -exact $gates [lindex $output 1]]
  foreach {pin source} [lindex $gate 2] {
    if {[lindex $source 0] ne "tie"} {
      set depths [tree_depths $source $gates [expr {$level + 1}] $depths]
    }
  }
  return $depths
}

# Of the register's equally small trees, the one whose latest input is
# shallowest, then the next latest, is taken. The new register's own output
# counts at the arrival of its peer's output.
proc choose_tree {peer trees} {
  set peer_arrival 0
  foreach iterm [[find_inst $peer] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set peer_arrival [pin_arrival $iterm]
    }
  }
  set arrivals [dict create]
  foreach tree $trees {
    dict for {source depth} [tree_depths {*}$tree] {
      if {[dict exists $arrivals $source]} {
        continue
      }
      lassign $source kind name
      set arrival $peer_arrival
      if {$kind eq "net"} {
        set driver [[find_net $name] getFirstOutput]
        set arrival [expr {$driver eq "NULL" ? 0 : [pin_arrival $driver]}]
      }
      dict set arrivals $source $arrival
    }
  }
  set latest [lsort -real -decreasing -stride 2 -index 1 $arrivals]
  set best ""
  foreach tree $trees {
    set depths [tree_depths {*}$tree]
    set rank [lmap {source arrival} $latest {expr {[dict exists $depths $source] ? [dict get $depths $source] : 0}}]
    if {$best eq "" || [ranks_before $rank [lindex $best 0]]} {
      set best [list $rank $tree]
    }
  }
  foreach {source arrival} $latest {
    puts [format "  input %-40s arrival %7.1f ps" [lindex $source 1] $arrival]
  }
  puts "  tree of [llength $trees] taken with depths [lindex $best 0], latest input first"
  return [lindex $best 1]
}
proc ranks_before {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

set chosen_trees [dict create]
foreach register $spare_registers {
  lassign $register name peer trees
  puts "register $name"
  dict set chosen_trees $name [choose_tree $peer $trees]
}
foreach register $spare_registers {
  lassign $register name peer trees
  lassign [dict get $chosen_trees $name] output gates
  set tree [through_buffers [[[find_inst $peer] findITerm CLK] getNet]]
  set places {}
  foreach gate $gates {
    foreach {pin source} [lindex $gate 2] {
      if {[lindex $source 0] eq "net"} {
        lappend places [source_place $source]
      }
    }
  }
  lassign [take_spare flop [mean_place $places] $tree] flop gap
  dict set bound $name $flop
  lappend used [list [$flop getName] [[$flop getMaster] getName] "register $name" [um $gap]]
  puts "register $name is spare flop [$flop getName] on [[[$flop findITerm CLK] getNet] getName]"
}
foreach register $spare_registers {
  lassign $register name peer trees
  lassign [dict get $chosen_trees $name] output gates
  set flop [dict get $bound $name]
  bind_tree $gates [list [centre $flop]] "D of $name"
  set d [$flop findITerm D]
  $d disconnect
  $d connect [source_net $output]
}

# CHANGED REGISTER INPUTS
set joins {}
dict for {index entry} $chosen {
  lassign $entry cost slack way
  lassign $way index point way_index cost depth join_net moved output gates
  set loads {}
  set load_places {}
  foreach load $moved {
    lassign $load cell pin
    set iterm [[find_inst $cell] findITerm $pin]
    lappend loads $iterm
    lappend load_places [centre [$iterm getInst]]
  }
  bind_tree $gates $load_places "join of [lindex $point 1] at $join_net"
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [source_net $output]
  }
  lappend joins [list [lindex $point 1] $join_net $slack]
}

# CHANGED NETS
proc changed_nets {} {
  global start_pins
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# HOLD
# Hold at the endpoints of the new logic is estimated before routing, with
# the changed nets unwired, which makes their arrivals early. A miss takes a
# free spare hold buffer (or a spare buffer) in front of that endpoint. The
# final stage times the routed nets and stops on a miss that remains.
proc endpoint_pins {} {
  global bound spare_registers chosen
  set pins {}
  foreach register $spare_registers {
    lappend pins [[dict get $bound [lindex $register 0]] findITerm D]
  }
  dict for {index entry} $chosen {
    lassign [lindex $entry 2] index point
    lappend pins [[find_inst [lindex $point 1]] findITerm [lindex $point 2]]
  }
  return $pins
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
extract_parasitics -ext_model_file $rules -for_timing
foreach iterm [endpoint_pins] {
  set slack [get_property [get_pins [pin_name $iterm]] slack_min]
  puts "hold estimate [pin_name $iterm] $slack"
  if {$slack >= 0} {
    continue
  }
  if {[catch {take_spare hold [centre [$iterm getInst]]} taken]} {
    set taken [take_spare buf [centre [$iterm getInst]]]
  }
  lassign $taken buffer gap
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$iterm getNet]
  set new_net [odb::dbNet_create $block "${prefix}_[$buffer getName]"]
  [$buffer findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  lappend used [list [$buffer getName] [[$buffer getMaster] getName] "hold of [pin_name $iterm] at $slack ps" [um $gap]]
}

# CELLS
# Every cell keeps its master, orientation and place.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells were removed"
}

# FILES FOR THE ROUTING
# The wires of the nets whose pins changed are taken up. The routing stage
# reads the DEF, the final stage the start's wires and the binding's record.
set changed [changed_nets]
puts "ECO: [llength $changed] nets with new pins"
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set results $::env(RESULTS)
set out [open $results/3_spares.nets w]
puts $out [join $changed \n]
close $out
set out [open $results/3_spares.record w]
puts $out [list set start_wires $start_wires]
puts $out [list set start_cells $start_cells]
puts $out [list set used $used]
puts $out [list set joins $joins]
puts $out [list set endpoints [lmap iterm [endpoint_pins] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
puts $out [list set changed $changed]
close $out
write_def $results/3_spares.def
write_db $::env(STAGE_OUT)
