# SRAM CLOCK PINS
# The SRAMs leave their clock net while the trees are built, so that the
# tree builder makes no macro tree for them.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# TREES
# clk_core reaches the top's registers and the four lanes, whose own tree
# latency the timing views give, so the tree is balanced against it. The
# 30 ps bound keeps each broadcast register close to its lane's input
# register. clk_axi is built behind the divider and its scan mux.
# Each tx_wclk port reaches its lane's pin over 3.5 um of wire across the
# port band, which needs no buffer, so the tree builder leaves these nets
# alone.
set_cts_config -skip_nets {tx_wclk0 tx_wclk1 tx_wclk2 tx_wclk3}
clock_tree_synthesis -max_skew 30 -buf_list $clock_buffers

# SRAMS ON THE REGISTER TREE
# Each SRAM hangs on the leaf net of the nearest pattern-store register,
# behind a buffer of its own, because its clock pin loads as much as 25 ps
# of leaf would otherwise.
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_store.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set units [$block getDbUnitsPerMicron]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach register $registers {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $pin connect $leaf
  set sram [[$pin getInst] getName]
  lassign [$nearest getLocation] rx ry
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
    -buffer_name sram_clock -net_name sram_clock -location [list [expr {$rx / double($units)}] [expr {$ry / double($units)}]]
  puts "$sram clock from [$leaf getName] of [$nearest getName]"
}

# REGISTER CLOCK
# The divider takes clk_core at the root, ahead of the tree, so that
# clk_axi comes as early as the divider and its mux allow. The rest of
# clk_core is then delayed at its root by buffers until its registers'
# mean latency is near that of clk_axi, because every path between the
# two clocks is timed. Routing slows the larger clk_core tree by about
# 25 ps more than clk_axi's, so clk_axi is left up to 30 ps later here.
set divider [$block findInst [get_full_name [get_cells u_clocks.divider*]]]
set root [[$block findBTerm clk_core] getNet]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $root

# The divider is also a scan flop, and now clocks well ahead of the rest of
# clk_core. Its scan output reaches the next flop of the chain through a
# lockup latch on the divider's clock, open while that clock is low. The
# output is the source of clk_axi too, so repair never buffers it: the
# latch input takes a hold buffer here.
set chain_net [[$divider findITerm QN] getNet]
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_divider]
    set hold_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_lockup_divider_hold]
    set hold_net [odb::dbNet_create $block scan_lockup_divider_d]
    set latch_net [odb::dbNet_create $block scan_lockup_divider_q]
    $iterm disconnect
    $iterm connect $latch_net
    [$hold_buffer findITerm A] connect $chain_net
    [$hold_buffer findITerm Y] connect $hold_net
    [$latch findITerm D] connect $hold_net
    [$latch findITerm CLK] connect $root
    [$latch findITerm Q] connect $latch_net
    foreach cell [list $hold_buffer $latch] {
      $cell setLocation {*}[$divider getLocation]
      $cell setPlacementStatus PLACED
    }
    puts "lockup latch from [$divider getName] to [[$iterm getInst] getName]"
  }
}

set ::clock_tree_built 1
estimate_parasitics -placement
set root_buffers 0
while {[mean_clock_arrival clk_axi] - [mean_clock_arrival clk_core] > 30 && $root_buffers < 12} {
  set tree_pins {}
  foreach iterm [$root getITerms] {
    if {$iterm ne $divider_clock} {
      lappend tree_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $tree_pins -buffer_name clock_root -net_name clock_root
  incr root_buffers
  estimate_parasitics -placement
}
puts [format "clk_core delayed by %d root buffers: mean latency %.1f ps, clk_axi %.1f ps" $root_buffers \
  [mean_clock_arrival clk_core] [mean_clock_arrival clk_axi]]

# REGISTER CLOCK OUTPUT
# clk_axi_out leaves from the leaf net of the clk_axi register nearest its
# port, behind a buffer of its own, so that the fabric sees the phase at
# which the AXI registers are clocked rather than the mux output. A spare
# flop is never that register, since a metal change may take it.
set port [$block findBTerm clk_axi_out]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [$pin_box yMin]
set nearest ""
set best 1e12
foreach clock_pin [all_registers -clock clk_axi -clock_pins] {
  set register [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
  if {[string match spare_* [$register getName]]} {
    continue
  }
  lassign [$register getLocation] rx ry
  set distance [expr {abs($rx - $port_x) + abs($ry - $port_y)}]
  if {$distance < $best} {
    set best $distance
    set nearest $register
  }
}
set leaf [[$nearest findITerm CLK] getNet]
set old_net [$port getNet]
$port disconnect

# The port buffer of the repair stage then drives nothing and goes, and
# the new one is kept in its place.
if {[llength [$old_net getITerms]] == 1} {
  set old_buffer [[$old_net getFirstOutput] getInst]
  if {[string match BUF* [[$old_buffer getMaster] getName]]} {
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $old_net
  }
}
set port_net [odb::dbNet_create $block clk_axi_port]
$port connect $port_net
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clk_axi_out_buffer]
[$port_buffer findITerm A] connect $leaf
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation $port_x [expr {$port_y - 2 * $units}]
$port_buffer setPlacementStatus PLACED
$port_buffer setDoNotTouch 1
puts "clk_axi_out from [$leaf getName] of [$nearest getName]"
