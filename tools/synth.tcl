set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
foreach dir $::env(SYNTH_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# SETTINGS
# Units stay modules until the netlist is written, so that every cell name
# starts with the path of its unit and the floorplan can place it in its band.
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off procedures for port budgets
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SYNTH_SDC)

# Clock gates that the RTL places stay, also where always enabled, as the
# forwarded clock's gate is
set_dont_touch [get_cells -quiet -hier *u_icg]

synthesize -effort high -stages $results/stages

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt

# Cells, flops and area by unit, the first level of the instance path
set units [dict create]
set flavours [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells -hier *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit "(top)"
  if {[string first / $name] >= 0} {
    set unit [lindex [split $name /] 0]
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  set flop [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
  set entry {0 0 0.0}
  if {[dict exists $units $unit]} {
    set entry [dict get $units $unit]
  }
  lassign $entry count flops sum
  dict set units $unit [list [incr count] [expr {$flops + $flop}] [expr {$sum + $area}]]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr flavours $vt
  }
  incr total
}

set out [open $reports/synth_units.txt w]
puts $out [format "%-24s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count flops sum
  puts $out [format "%-24s %8d %8d %10.1f" $unit $count $flops $sum]
}
set all_flops 0
set all_area 0.0
dict for {unit entry} $units {
  incr all_flops [lindex $entry 1]
  set all_area [expr {$all_area + [lindex $entry 2]}]
}
puts $out [format "%-24s %8d %8d %10.1f" total $total $all_flops $all_area]
puts $out ""
dict for {vt count} $flavours {
  puts $out [format "%-24s %8d %7.1f%%" "flavour $vt" $count [expr {100.0 * $count / max($total, 1)}]]
}
close $out

# NETLIST
write_netlist -flat -paths $results/1_synth.v
write_register_record -flat $reports/synth_registers.tsv
