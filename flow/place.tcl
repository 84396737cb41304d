source $::env(FLOW_DIR)/load.tcl

# BANDS
source $::env(LEVEL_DIR)/bands.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The regions have done their work once the cells stand in their bands. Later
# buffers and the clock tree may then use any row.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
source $::env(FLOW_DIR)/checks.tcl
