source $::env(FLOW_DIR)/load.tcl

# ANTENNAS
# The kit has no antenna rules, so this finds nothing, but a rule added to
# the technology LEF would show here.
set antenna_faults [check_antennas -report_file $::env(REPORTS)/$::env(STAGE).antenna.txt]
puts "antenna violations: $antenna_faults"

# FILL
# Every gap in the rows gets decap or filler cells of its neighbours' flavour,
# around the taps.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# ROUTING CHECK
drt::check_drc -output_file $::env(REPORTS)/$::env(STAGE).drc.rpt

# FILES
set base [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $base.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $base.v

set parasitics_ready 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source $::env(FLOW_DIR)/report.tcl
