# Keeps each tx_data and tx_fclk port net, its driver and, for a standard
# cell, the net and the register behind it. The marks stay in the database
# for every later stage. Any other load on a kept register's net, such as
# the next scan input, is moved behind a buffer of its own first, so that
# hold repair can still reach it.
set block [ord::get_db_block]
set kept_nets {}
set kept_cells {}
set inner_nets {}
foreach port [get_ports {tx_data* tx_fclk*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  lappend kept_nets $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set cell [$driver getInst]
  lappend kept_cells $cell
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      lappend inner_nets [list [$iterm getNet] $cell]
    }
  }
}

set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set split 0
foreach entry $inner_nets {
  lassign $entry inner_net cell
  set register [[$inner_net getFirstOutput] getInst]
  set others [lmap load [$inner_net getITerms] {
    expr {[$load isInputSignal] && [$load getInst] ne $cell ? $load : [continue]}}]
  if {[llength $others] > 0} {
    set buffer [odb::dbInst_create $block $split_master window_split_$split]
    set buffer_net [odb::dbNet_create $block window_split_${split}_net]
    foreach load $others {
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr split
  }
  lappend kept_nets $inner_net
  lappend kept_cells $register
}

foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach cell $kept_cells {
  $cell setDoNotTouch 1
}
puts "window: [llength $kept_cells] cells and [llength $kept_nets] nets kept, $split other loads moved behind buffers"
