source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Wires of a net are taken up whenever one of its pins came, went or moved
proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/$::env(STAGE).drc.rpt -verbose 1
  return $count
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Nets of the cells that are new, moved or resized since the given states
proc changed_nets {before} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# PATCHED NETS
set touched [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
puts "ECO: [route_again $touched] nets routed again after the patch"

set parasitics_ready 1
extract_parasitics -ext_model_file $rules -for_timing
puts "after the patch:"
report_worst_slack -max
report_worst_slack -min
write_db [file rootname $::env(STAGE_OUT)]_patched.odb

# REPAIRS
# Only the patch's cells may change size, and new buffers may come: released
# cells keep their masters and places, so the frozen placement holds.
set patch_cells [split [string trim [read [open $::env(ECO_CELLS)]]] "\n"]
set patch_cell [dict create]
foreach name $patch_cells {
  dict set patch_cell $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cell [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Electrical repair buffers only the nets that the patch changed. Elsewhere
# it would buffer released nets over the lanes that break no limit.
set patch_net [dict create]
foreach name $touched {
  dict set patch_net $name 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_net [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set before [cell_states]
global_route -start_incremental
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $electrical] ne ""} {
  puts $electrical
  repair_design
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Timing repair may buffer any net. Hold aims 2 ps past zero, since a scan
# path between released flops missed hold by 0.2 fs at sign-off once the
# new leaf buffers had loaded their branches.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence {size buffer} -skip_last_gasp
repair_timing -hold -hold_margin 2

# Released cells may then take another threshold voltage of the same
# footprint, which keeps their places and wires. Spare cells keep theirs.
foreach inst [$block getInsts] {
  if {![dict exists $patch_cell [$inst getName]] && ![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence {vt_swap} -match_cell_footprint -skip_last_gasp
global_route -end_incremental

# Released cells keep their places. Repair on the 1.25 GHz top moved one
# released buffer by two sites, so any such move is undone here, and every
# released cell stays locked through legalization, also one that took
# another threshold voltage of the same footprint.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $patch_cell $name]
      && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    $inst setLocation {*}[lindex [dict get $before $name] 0]
    incr restored
  }
}
puts "ECO: $restored released cells put back in place"
set repaired [changed_nets $before]
if {[llength $repaired] > 0} {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
        && ([lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] || ![dict exists $patch_cell $name])
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set repaired [changed_nets $before]
  puts "ECO: [route_again $repaired] nets routed again after the repairs"
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by the repairs"

# FILL AND FILES
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
check_antennas -report_file $::env(REPORTS)/$::env(STAGE).antenna.txt
drt::check_drc -output_file $::env(REPORTS)/$::env(STAGE).drc.rpt

set results $::env(RESULTS)
write_db $::env(STAGE_OUT)
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/final.v
extract_parasitics -ext_model_file $rules
write_spef $results/final.spef
extract_parasitics -ext_model_file $rules -for_timing
source $::env(FLOW_DIR)/report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
