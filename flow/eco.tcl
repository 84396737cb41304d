source $::env(FLOW_DIR)/load.tcl

# TIMING ON THE ROUTED WIRES
set parasitics_ready 1
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIRS
# Each cell's place and master before the repairs, fill aside, so that the
# nets of new, moved and resized cells can be found afterwards
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Electrical repair runs only where a limit is broken. Unasked, it buffers
# hundreds of long nets over the lanes, and their new routes cost the top
# 30 ps of setup slack in one round.
global_route -start_incremental
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $electrical] ne ""} {
  puts $electrical
  repair_design -case_ports
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# Hold repair can leave a few register inputs behind, such as scan inputs
# on a kept output-stage net. Each gets a buffer of its own right before
# the pin, which only takes load off the kept net.
set leftover 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set net [[$block findITerm [get_full_name $pin]] getNet]
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  $net setDoNotTouch $kept_net
  incr leftover
}
puts "ECO: $leftover hold buffers put in by hand"

# Cells that kept their place and master are locked while the new ones are
# legalized, so that their wires stay valid.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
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

# Wires of every net on a changed cell are taken up and routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/$::env(STAGE).drc.rpt -verbose 1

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
