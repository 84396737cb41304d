source [file join [file dirname [info script]] timing_load.tcl]

set corner $::env(CHECK_CORNER)

# WINDOW
# Every data bit must reach the port within 75 ps of its lane's tx_fclk
# rising edge. The window is set here again, so that it does not rest on the
# constraints under test.
set raw 75.0
set setup_uncertainty 25.7
set hold_uncertainty 10.0
set late_limit [expr {$raw - $setup_uncertainty}]
set early_limit [expr {-$raw + $hold_uncertainty}]
set bits 672

# Lane alone or the lanes of the top, each with its ports, clocks and gate
set outputs {}
foreach lane $::lanes {
  set index [string index $lane end]
  lappend outputs [list "lane $index" "tx_data$index\[*\]" tx_fclk$index tx_wclk$index $lane/]
}
if {[llength $::lanes] == 0} {
  set outputs [list [list lane {tx_data[*]} tx_fclk tx_wclk ""]]
}

foreach lane $outputs {
  lassign $lane label data forwarded word prefix
  set gate [get_cells -quiet ${prefix}u_output.u_fclk_gate.u_icg]
  if {[llength $gate] != 1} {
    error "$label: no forwarded-clock gate"
  }

  # Before the tree the registers are clocked ideally, and the forwarded
  # clock starts at the gate's clock pin, which the tree will balance with
  # them. Its gate, delay cells and port buffer are then timed as built. Two
  # buffers in this session keep the unbuilt clock net's slew off the gate.
  if {!$::clock_tree_built} {
    set gate_clock [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
    foreach stage {1 2} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $gate_clock -buffer_name window_clock
    }
    set period [get_property [get_clocks $word] period]
    create_clock -name ${forwarded}_root -period $period $gate_clock
    create_generated_clock -name $forwarded -source $gate_clock -master_clock ${forwarded}_root \
      -divide_by 1 [get_ports $forwarded]
    set_propagated_clock [get_clocks [list ${forwarded}_root $forwarded]]
  }

  set ports [get_ports $data]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $forwarded]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $forwarded]
  set_output_delay -clock $forwarded -max -$raw $ports
  set_output_delay -clock $forwarded -min $raw $ports
  set_multicycle_path 0 -setup -to $ports
  set_multicycle_path -1 -hold -to $ports
}

# OFFSETS
# Latest arrival after the tx_fclk edge from setup slack, earliest from hold
# slack, worst over both edges of every bit.
set passed 0
set failed 0
set context "$corner, $::parasitics, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
foreach lane $outputs {
  lassign $lane label data forwarded
  set ports [get_ports $data]
  set faults $::missing
  set latest -1e9
  set earliest 1e9
  set outside 0
  foreach delay {max min} {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count [expr {2 * $bits}] \
      -endpoint_path_count 1]
    set timed [dict create]
    foreach end $ends {
      set port [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {[get_full_name [get_property $end endpoint_clock]] ne $forwarded} {
        lappend faults "$port is timed against [get_full_name [get_property $end endpoint_clock]]"
      }
      dict set timed $port 1
      if {$slack < 0} {
        incr outside
      }
      if {$delay eq "max" && $late_limit - $slack > $latest} {
        set latest [expr {$late_limit - $slack}]
        set latest_port $port
      }
      if {$delay eq "min" && $early_limit + $slack < $earliest} {
        set earliest [expr {$early_limit + $slack}]
        set earliest_port $port
      }
    }
    if {[dict size $timed] != $bits} {
      lappend faults "[dict size $timed] of $bits bits timed for $delay"
    }
  }
  if {$outside > 0} {
    lappend faults "$outside of [expr {2 * $bits}] checks outside the window"
  }
  if {[dict size $timed] == 0} {
    puts "$label ($context): no bit timed  FAIL ([join $faults {, }])"
    incr failed
    continue
  }
  set text [format "%s (%s): earliest %+.1f ps at %s, latest %+.1f ps at %s, window %+.1f to %+.1f ps (raw +/-%.0f)" \
    $label $context $earliest $earliest_port $latest $latest_port $early_limit $late_limit $raw]
  if {[llength $faults] == 0} {
    puts "$text  pass"
    incr passed
  } else {
    puts "$text  FAIL ([join [lrange $faults 0 3] {, }])"
    incr failed
  }
}
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
