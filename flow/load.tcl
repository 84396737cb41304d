# DESIGN
if {[string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
# Stages after the clock tree time the slow and the fast corner together,
# unless a stage asks for one alone.
set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [dict get {slow {CELL_LIBS MACRO_LIBS} fast {FAST_CELL_LIBS FAST_MACRO_LIBS}} $corner]
    foreach lib [concat {*}[lmap name $libs {set ::env($name)}]] {
      read_liberty -corner $corner $lib
    }
  }
} elseif {$corners eq "fast"} {
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty $lib
  }
} else {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
if {![string match *.odb $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
}

# PARASITICS AND CELLS
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires run on M5 and above, where the resistance is about a third of
# the platform's mean that the estimate would take otherwise.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# CONSTRAINTS
# Once the tree is built, the SDC propagates the clocks and counts the port
# budgets from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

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
