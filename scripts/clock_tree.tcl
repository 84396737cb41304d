source [file join [file dirname [info script]] timing_load.tcl]

set corner $::env(CHECK_CORNER)

# TARGETS
# Insertion and skew in ps from the clock port to the clock pins of the
# flops, without OCV derates. clk_axi is held to clk_core's skew, alone and
# together with clk_core, because the paths between the two are timed.
set targets {
  clk_core  {595 100}
  clk_axi   {714 100}
  tx_wclk   {595 80}
  tx_wclk0  {595 80}
  tx_wclk1  {595 80}
  tx_wclk2  {595 80}
  tx_wclk3  {595 80}
}
unset_timing_derate

set passed 0
set failed 0
set measured [dict create]
set context "$corner, $::parasitics, [llength $::lanes] lanes"
if {!$::clock_tree_built} {
  foreach reason $::unbuilt {
    puts "no clock tree ($context): $reason  FAIL"
    incr failed
  }
  puts "$passed passed, $failed failed"
  exit 1
}

# Clock gates and dividers pass the clock on and are no sinks. Lockup
# latches and macros are left out too.
foreach {name target} $targets {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    continue
  }
  lassign $target insertion_limit skew_limit
  set latest -1e9
  set earliest 1e9
  set sinks 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} {
      continue
    }
    if {$name eq "clk_core" && "clk_axi" in [lmap other [get_property $pin clocks] {get_full_name $other}]} {
      continue
    }

    # The clk_axi divider launches a clock, not data. Its registers take
    # clk_core at the root on purpose, so that clk_axi's tree can match the
    # rest of clk_core, and they are no sinks of the clk_core tree.
    if {[string match {u_clocks[./]*} [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6} {
      continue
    }
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0} {
    puts "$name ($context): no flop clock pin has an arrival  FAIL"
    incr failed
    continue
  }
  dict set measured $name [list $sinks $earliest $earliest_pin $latest $latest_pin]
  set skew [expr {$latest - $earliest}]
  set faults {}
  if {$latest > $insertion_limit} {
    lappend faults "insertion over $insertion_limit ps"
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    lappend faults "skew over $skew_limit ps"
  }
  set text [format "%s (%s): %d flops, insertion %.1f ps (limit %d), skew %.1f ps%s, earliest %s, latest %s" \
    $name $context $sinks $latest $insertion_limit $skew [expr {$skew_limit eq "" ? "" : " (limit $skew_limit)"}] \
    $earliest_pin $latest_pin]
  if {[llength $faults] == 0 && [llength $::missing] == 0} {
    puts "$text  pass"
    incr passed
  } else {
    puts "$text  FAIL ([join [concat $faults $::missing] {, }])"
    incr failed
  }
}
# CORE AND REGISTER CLOCKS TOGETHER
if {[dict exists $measured clk_core] && [dict exists $measured clk_axi]} {
  lassign [dict get $measured clk_core] core_sinks core_earliest core_earliest_pin core_latest core_latest_pin
  lassign [dict get $measured clk_axi] axi_sinks axi_earliest axi_earliest_pin axi_latest axi_latest_pin
  set earliest_pin [expr {$core_earliest <= $axi_earliest ? $core_earliest_pin : $axi_earliest_pin}]
  set latest_pin [expr {$core_latest >= $axi_latest ? $core_latest_pin : $axi_latest_pin}]
  set skew [expr {max($core_latest, $axi_latest) - min($core_earliest, $axi_earliest)}]
  set skew_limit [lindex [dict get $targets clk_core] 1]
  set text [format "clk_core with clk_axi (%s): %d flops, skew %.1f ps (limit %d), earliest %s, latest %s" \
    $context [expr {$core_sinks + $axi_sinks}] $skew $skew_limit $earliest_pin $latest_pin]
  if {$skew <= $skew_limit && [llength $::missing] == 0} {
    puts "$text  pass"
    incr passed
  } else {
    puts "$text  FAIL ([join [concat [expr {$skew > $skew_limit ? [list "skew over $skew_limit ps"] : {}}] $::missing] {, }])"
    incr failed
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
