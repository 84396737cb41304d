# DESIGN
if {[string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {![string match *.odb $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
# Every query of the SDC that finds nothing is recorded, so that a stage
# can refuse constraints that no longer fit the netlist.
set ::unmatched_queries {}
set sdc_queries {get_ports get_cells get_pins get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $sdc_queries {
  rename $query {}
  rename sdc_$query $query
}

# PARASITICS AND CELLS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
