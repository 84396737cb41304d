source [file join [file dirname [info script]] timing_load.tcl]

set corner $::env(CHECK_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]

# WINDOW
# Every data bit must reach its port within 75 ps of its lane's tx_fclk
# rising edge. The window, its uncertainty and the 5% derates are set here
# again, as sign-off times them, so that the check does not rest on the
# constraints under test.
set raw 75.0
set setup_uncertainty $::env(CHECK_SETUP_UNCERTAINTY)
set hold_uncertainty 10.0
set late_limit [expr {$raw - $setup_uncertainty}]
set early_limit [expr {-$raw + $hold_uncertainty}]
set bits 672
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LANES
# Each forwarded-clock port stands for one lane, with its data ports and
# word clock. A top needs one such port for every lane instance.
set outputs {}
foreach port [lsort -dictionary [lmap port [get_ports -quiet tx_fclk*] {get_full_name $port}]] {
  regexp {^tx_fclk(\d*)$} $port -> index
  set prefix [expr {$::flat ? "u_lane$index/" : ""}]
  set label [expr {$index eq "" ? "lane" : "lane $index"}]
  lappend outputs [list $label "tx_data$index\[*\]" $port tx_wclk$index $prefix $index]
}
set expected [expr {[llength $::lanes] > 0 ? [llength $::lanes] : 1}]
if {[llength $outputs] != $expected} {
  lappend ::missing "[llength $outputs] forwarded clocks for $expected lanes"
}

foreach lane $outputs {
  lassign $lane label data forwarded word prefix

  # Before the tree the registers are clocked ideally, and the forwarded
  # clock starts at the gate's clock pin, which the tree will balance with
  # them. Its gate, delay cells and port buffer are then timed as built. Two
  # buffers in this session keep the unbuilt clock net's slew off the gate.
  if {!$::clock_tree_built} {
    set gate [get_cells -quiet ${prefix}u_output.u_fclk_gate.u_icg]
    if {[llength $gate] != 1} {
      error "$label: no forwarded-clock gate"
    }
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
# A bit's offset is its arrival at the port less that of the tx_fclk edge:
# the latest from setup slack, the earliest from hold slack, worst over both
# edges of every bit.
set passed 0
set failed 0
set context "$corner, $::parasitics, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
set results {}
foreach lane $outputs {
  lassign $lane label data forwarded word prefix index
  set ports [get_ports $data]
  set faults $::missing
  set latest -1e9
  set earliest 1e9
  set latest_port -
  set earliest_port -
  set outside 0
  set counts {}
  foreach delay {max min} {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count [expr {2 * $bits}] \
      -endpoint_path_count 1]
    set timed [dict create]
    foreach end $ends {
      set port [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      set capture [get_full_name [get_property $end endpoint_clock]]
      set launch [get_full_name [get_property $end startpoint_clock]]
      if {$capture ne $forwarded || ($::clock_tree_built && $launch ne $word)} {
        lappend faults "$port is timed from $launch against $capture"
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
    lappend counts [dict size $timed]
    if {[dict size $timed] != $bits} {
      lappend faults "[dict size $timed] of $bits bits timed for $delay"
    }
  }
  if {$outside > 0} {
    lappend faults "$outside of [expr {2 * $bits}] checks outside the window"
  }
  if {[tcl::mathfunc::max {*}$counts] == 0} {
    puts "$label ($context): no bit timed  FAIL ([join $faults {, }])"
    incr failed
    lappend results [list $index [list $corner_code 0 {} - {} - {} {} {} {} FAIL]]
    continue
  }
  set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]
  set text [format "%s (%s): earliest %+.1f ps at %s, latest %+.1f ps at %s, window %+.1f to %+.1f ps (raw +/-%.0f)" \
    $label $context $earliest $earliest_port $latest $latest_port $early_limit $late_limit $raw]
  if {$verdict eq "pass"} {
    puts "$text  pass"
    incr passed
  } else {
    puts "$text  FAIL ([join [lrange $faults 0 3] {, }])"
    incr failed
  }
  lappend results [list $index [list $corner_code [tcl::mathfunc::min {*}$counts] \
    [format %+.1f $earliest] $earliest_port [format %+.1f $latest] $latest_port \
    [format %.1f [expr {$earliest + $raw}]] [format %.1f [expr {$raw - $latest}]] \
    [format %.1f [expr {$earliest - $early_limit}]] [format %.1f [expr {$late_limit - $latest}]] $verdict]]
}

# LANE REPORTS
# With WINDOW_PARTS set, each lane gets a heading and one row for this
# corner, which make window-reports joins into that lane's report.
if {[info exists ::env(WINDOW_PARTS)] && $::env(WINDOW_PARTS) ne ""} {
  file mkdir $::env(WINDOW_PARTS)
  if {$::flat} {
    set design [list "Design: $::env(CHECK_TOP_NETLIST) with $::env(CHECK_LANE_NETLIST), flat" \
      "Parasitics: $::env(CHECK_TOP_SPEF) and $::env(CHECK_LANE_SPEF) in each lane"]
  } else {
    set written [clock format [file mtime $::env(CHECK_DB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
    set design [list "Design: $::env(CHECK_DB), written $written"]
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
      lappend design "Parasitics: $::env(CHECK_SPEF)"
    } else {
      lappend design "Parasitics: $::parasitics"
    }
    set views [lsearch -all -inline -glob $::env(CHECK_LIBS) *ppg_lane_*.lib]
    if {[llength $::lanes] > 0 && [llength $views] > 0} {
      lappend design "Lanes: each by its timing view of the corner, from [file dirname [lindex $views 0]]"
    }
  }
  set row_format "%-6s %5s %9s  %-14s %7s  %-14s %7s %7s %10s %11s  %s"
  foreach result $results {
    lassign $result index row
    set name [expr {$index eq "" ? "lane" : "lane$index"}]
    set heading [open $::env(WINDOW_PARTS)/window_$name.head w]
    puts $heading "# Generated by scripts/window.tcl (make window-reports); do not edit."
    puts $heading "[string totitle [expr {$index eq "" ? "the lane" : "lane $index"}]]: output window at the block edge"
    puts $heading ""
    puts $heading [join $design "\n"]
    puts $heading ""
    puts $heading "Offset: arrival of a tx_data$index bit at its port less that of the rising edge of tx_fclk$index, in ps,"
    puts $heading "with 5% early and late derates. Each corner is timed in a session of its own."
    puts $heading [format "Window: -%.0f to +%.0f ps. Column \"to -%.0f\" is the earliest offset less -%.0f ps and column \"to +%.0f\"" \
      $raw $raw $raw $raw $raw]
    puts $heading [format "is +%.0f ps less the latest offset, so that both are positive while the window holds." $raw]
    puts $heading [format "Slack is to the window less %.0f ps hold and %.1f ps setup uncertainty (%+.1f to %+.1f ps), as sign-off reports it." \
      $hold_uncertainty $setup_uncertainty $early_limit $late_limit]
    puts $heading ""
    puts $heading [format $row_format corner bits earliest bit latest bit [format "to -%.0f" $raw] [format "to +%.0f" $raw] \
      "hold slack" "setup slack" result]
    close $heading
    set part [open $::env(WINDOW_PARTS)/window_$name.$corner w]
    puts $part [format $row_format {*}$row]
    close $part
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
