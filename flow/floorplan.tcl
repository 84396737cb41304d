source $::env(FLOW_DIR)/load.tcl

# OUTLINE AND ROWS
source $::env(LEVEL_DIR)/outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# MACROS
if {[file exists $::env(LEVEL_DIR)/macros.tcl]} {
  source $::env(LEVEL_DIR)/macros.tcl
}

# PINS
source $::env(LEVEL_DIR)/pins.tcl

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
