source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
set views $::env(RESULTS)/views

# ABSTRACT
# Until the lane is routed its wiring layers are blocked whole, so that the
# top routes over it only on M7.
if {$::env(VIEW) eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    create_obstruction -region $outline -layer $layer -except_pg
  }
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$::env(VIEW).lib
