source $::env(FLOW_DIR)/load.tcl
set views $::env(RESULTS)/views
set corner_code [dict get {slow SS typical TT fast FF} $::env(VIEW)]

# ONE CORNER
# With several corners loaded every view would take the slow corner's
# delays, so the cell libraries of the session must all be of its corner.
set library_corners [lsort -unique [lmap library [get_libs *] {
  expr {[regexp {_(SS|TT|FF)_} [get_name $library] -> code] ? $code : [continue]}
}]]
if {$library_corners ne [list $corner_code]} {
  error "$::env(VIEW) view: libraries of [join $library_corners {, }] are loaded"
}

# PARASITICS
# The kit's rules hold one model, which serves every corner. Each corner's
# file is extracted in its own session and read back. The parasitics handed
# off are extracted apart, as sign-off extracts them.
set parasitics_ready 1
set spef $views/router_$::env(VIEW).spef
define_process_corner -ext_model_index 0 $corner_code
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ABSTRACT
# Every layer that the lane routes on is blocked over the whole lane, apart
# from its pins, so that the top routes over it on M7 alone.
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$::env(VIEW).lib
