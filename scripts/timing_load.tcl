# INPUTS
# A missing input is listed, so that the check reports what it can and
# then fails.
set ::missing {}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend ::missing "$name is not set"
    return ""
  }
  if {![file exists $::env($name)]} {
    lappend ::missing "$::env($name) does not exist"
    return ""
  }
  return $::env($name)
}

# Without a design there is nothing to report.
proc no_design {} {
  puts "no design ([file rootname [file tail $::env(CHECK_SDC)]] $::env(CHECK_CORNER)): [join $::missing {, }]  FAIL"
  puts "0 passed, 1 failed"
  exit 1
}

foreach lib $::env(CHECK_LIBS) {
  if {![file exists $lib]} {
    lappend ::missing "$lib does not exist"
    no_design
  }
  read_liberty $lib
}

# One level's database, or the top's netlist with the lanes' linked in. A
# database of the top takes each lane by its timing view among the libraries.
if {[info exists ::env(CHECK_DB)]} {
  set database [input_file CHECK_DB]
  if {$database eq ""} {
    no_design
  }
  read_db $database
  set ::flat 0
} else {
  set top_netlist [input_file CHECK_TOP_NETLIST]
  set lane_netlist [input_file CHECK_LANE_NETLIST]
  if {$top_netlist eq "" || $lane_netlist eq ""} {
    no_design
  }
  set ::flat 1
}

# Without LEF the hierarchy links from Liberty alone, which serves timing.
if {$::flat} {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -hier ppg_top
}
set ::lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == ppg_lane" *] {get_full_name $cell}]]

# CLOCK TREES
# A clock port that still drives its registers directly has no tree, and
# its clocks stay ideal. The port budgets of the SDC follow the tree.
set ::unbuilt {}
foreach port [get_ports -quiet {clk_core tx_wclk*}] {
  set loads [expr {[llength [get_fanout -from $port -pin_levels 1]] - 1}]
  if {$loads > 100} {
    lappend ::unbuilt "[get_full_name $port] drives $loads pins"
  }
}
set ::clock_tree_built [expr {[llength $::unbuilt] == 0}]
read_sdc $::env(CHECK_SDC)

# BAD INPUTS
# A test of a check edits the design or its constraints here.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# PARASITICS
if {$::flat} {
  set top_spef [input_file CHECK_TOP_SPEF]
  set lane_spef [input_file CHECK_LANE_SPEF]
  # A SPEF older than its netlist belongs to an earlier layout.
  foreach {spef netlist} [list $top_spef $top_netlist $lane_spef $lane_netlist] {
    if {$spef ne "" && [file mtime $spef] < [file mtime $netlist]} {
      lappend ::missing "$spef is older than $netlist"
    }
  }
  if {$top_spef ne "" && $lane_spef ne ""} {
    read_spef $top_spef
    foreach lane $::lanes {
      read_spef -path $lane $lane_spef
    }
    set ::parasitics "SPEF"
  } else {
    set ::parasitics "no parasitics"
  }
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input_file CHECK_SPEF]
  if {$spef ne ""} {
    read_spef $spef
    set ::parasitics "SPEF"
  } else {
    set ::parasitics "no parasitics"
  }
} else {
  # A routed database is extracted, a placed one estimated.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set ::parasitics "placement estimate"
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A SPEF of another netlist leaves most drivers bare. A net that joins pins
# of one cell only, or has no load, has no wire to extract.
if {$::parasitics eq "SPEF"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
      set others {}
      if {[llength $net] == 1} {
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[get_full_name $pin] ne $name} {
            lappend others [get_full_name [get_cells -of_objects $pin]]
          }
        }
      }
      set cell [expr {[get_property $driver is_port] ? "" : [get_full_name [get_cells -of_objects $driver]]}]
      if {[llength [lsort -unique $others]] == 0 || [lsort -unique $others] eq [list $cell]} {
        continue
      }
    }
    incr bare
  }
  set nets [llength [get_nets -hierarchical *]]
  if {$bare > 0.001 * $nets} {
    lappend ::missing "$bare of $nets drivers have no parasitics"
  }
  set ::parasitics "SPEF ($bare drivers bare)"
}

# LANE CROSSINGS
# Each lane's elastic buffer and reset synchronizers take clk_core into the
# lane's tx_wclk, whose phase is unknown. The lane's own constraints bound
# these paths by one tx_wclk period without clock latency and leave hold
# untimed. The top's constraints can't name them, because sign-off times a
# lane by its view, so a flat netlist gets the lane's rule from the check.
proc lane_crossings {} {
  if {$::flat} {
    foreach lane $::lanes {
      set word [get_clocks tx_wclk[string index $lane end]]
      set_max_delay -ignore_clock_latency [get_property $word period] -from [get_clocks clk_core] -to $word
      set_false_path -hold -from [get_clocks clk_core] -to $word
    }
  }
}
