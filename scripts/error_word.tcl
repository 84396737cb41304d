source [file join [file dirname [info script]] timing_load.tcl]

set corner $::env(CHECK_CORNER)
set period [expr {[get_property [get_clocks clk_core] period]}]

# SAMPLING APERTURE
# A synchronizer flop may resolve either way while its data changes between
# setup before and hold after its clock edge. The request and the pointer
# keep their order only where their arrivals differ by more than the two
# windows that meet, each taken at the flop's own slews.
proc check_times {flop} {
  set setup 0
  set hold 0
  foreach edge [get_timing_edges -from [get_pins $flop/CLK] -to [get_pins $flop/D]] {
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delays $arc] {
        set delay [expr {$delay * 1e12}]
        switch [$arc role] {
          setup {set setup [expr {max($setup, $delay)}]}
          hold {set hold [expr {max($hold, $delay)}]}
        }
      }
    }
  }
  return [list $setup $hold]
}

# ARRIVALS
# Each arrival counts from the clk_core source edge that launches it, and
# each capture clock from its tx_wclk port, in ps. Data take their earliest
# and latest edge, rising or falling.
proc data_range {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_range {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Offset of a synchronizer's first flops: data arrival less the capture
# clock, and the largest setup and hold among them
proc offset_range {flops} {
  set low 1e9
  set high -1e9
  set setup 0
  set hold 0
  foreach flop $flops {
    lassign [check_times $flop] flop_setup flop_hold
    set setup [expr {max($setup, $flop_setup)}]
    set hold [expr {max($hold, $flop_hold)}]
    set data [data_range [get_pins $flop/D]]
    set clock [clock_range [get_pins $flop/CLK]]
    if {$data eq {} || $clock eq {}} {
      return {}
    }
    set low [expr {min($low, [lindex $data 0] - [lindex $clock 1])}]
    set high [expr {max($high, [lindex $data 1] - [lindex $clock 0])}]
  }
  return [list $low $high $setup $hold]
}

set passed 0
set failed 0
set context "$corner, $::parasitics, [llength $::lanes] lanes"
if {[llength $::missing] > 0} {
  no_design
}
if {[llength $::lanes] != 4} {
  puts "error word ($context): 4 lanes wanted  FAIL"
  puts "0 passed, 1 failed"
  exit 1
}

# With both first flops captured by the same edge for the same clk_core edge,
# the error goes into word i. With the request captured one edge later it
# goes into word i + 1, and one edge earlier into word i - 1. The
# specification allows these three, so neither flop may lead the other by a
# whole period less the two windows that meet.
foreach lane $::lanes {
  set index [string index $lane end]
  set request [offset_range [list "$lane/u_error.u_error_sync.stage1_reg\$_DFF_P_"]]
  set pointer [offset_range [lmap bit {0 1 2} {string cat "$lane/u_buffer.u_write_sync.stage1_reg\[$bit\]\$_DFF_P_"}]]
  if {$request eq {} || $pointer eq {}} {
    puts "$lane ($context): no arrival at a first synchronizer flop  FAIL"
    incr failed
    continue
  }
  lassign $request request_low request_high request_setup request_hold
  lassign $pointer pointer_low pointer_high pointer_setup pointer_hold
  set earliest [expr {$request_low - $pointer_high}]
  set latest [expr {$request_high - $pointer_low}]
  set lower [expr {$pointer_setup + $request_hold}]
  set upper [expr {$period - $request_setup - $pointer_hold}]
  set words [list i]
  if {$earliest < $lower} {
    set words [linsert $words 0 "i - 1"]
  }
  if {$latest > -$request_setup - $pointer_hold} {
    lappend words "i + 1"
  }
  set line [format "%s (%s): request %.1f to %.1f ps, pointer %.1f to %.1f ps, request after pointer %.1f to %.1f ps" \
    $lane $context $request_low $request_high $pointer_low $pointer_high $earliest $latest]
  if {$earliest < $lower - $period} {
    puts "$line: word i - 2 can occur  FAIL"
    incr failed
  } elseif {$latest > $upper} {
    puts "$line: word i + 2 can occur  FAIL"
    incr failed
  } else {
    puts [format "%s: words %s, margins %.1f and %.1f ps  pass" $line [join $words ", "] \
      [expr {$earliest - $lower + $period}] [expr {$upper - $latest}]]
    incr passed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
