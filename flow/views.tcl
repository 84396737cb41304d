source $::env(FLOW_DIR)/load.tcl
set parasitics_ready 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set views $::env(RESULTS)/views

# ABSTRACT
# Every layer that the lane routes on is blocked over the whole lane, apart
# from its pins, so that the top routes over it on M7 alone.
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$::env(VIEW).lib
