if {![file exists $::env(CHECK_DB)]} {
  puts "no design: $::env(CHECK_DB) does not exist  FAIL"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]

# BAD INPUTS
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# TARGETS
set utilization_target 62.0
set utilization_band 1.0           ;# points either side
set slvt_limit 28.0

# CELLS
# Fill and decap cells are left out of both figures, and taps out of the
# share of SLVT. Macros and lanes are no cells of this level.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units - $macro_area}]

# FIGURES
set passed 0
set failed 0
if {$cells == 0 || $core_area <= 0} {
  puts "$design: no cells or no core in $::env(CHECK_DB)  FAIL"
  puts "0 passed, 1 failed"
  exit 1
}

if {$design eq "ppg_lane"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set text [format "%s utilization %.2f%% (%.1f of %.1f um2), target %.0f%% +/- %.0f" $design $utilization \
    $cell_area $core_area $utilization_target $utilization_band]
  if {abs($utilization - $utilization_target) <= $utilization_band} {
    puts "$text  pass"
    incr passed
  } else {
    puts "$text  FAIL"
    incr failed
  }
}

set share [expr {100.0 * $slvt / $cells}]
set text [format "%s SLVT %.1f%% (%d of %d cells), limit %.0f%%" $design $share $slvt $cells $slvt_limit]
if {$share <= $slvt_limit} {
  puts "$text  pass"
  incr passed
} else {
  puts "$text  FAIL"
  incr failed
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
