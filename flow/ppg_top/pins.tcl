source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SOUTH EDGE
# Each lane port of the top stands on the die edge straight below its lane's
# own pin, on the same layer, so that the wires through the port band run
# on the pin's own track.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ppg_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set shape [lindex [[$iterm getMTerm] getMPins] 0]
    set box [lindex [$shape getGeometry] 0]
    if {[$box yMin] > 0} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    foreach bterm [$net getBTerms] {
      lassign [$inst getOrigin] x0 y0
      set x [expr {($x0 + ([$box xMin] + [$box xMax]) / 2) / double($units)}]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
    }
  }
}

# NORTH EDGE
# Over the east gap of the SRAM row, where the AXI slave and register file
# sit: test ports and resets to the west, clock in the middle, then the AXI
# channels and the events.
set north [ports_matching {scan_in* scan_en scan_mode rst_core_n rst_axi_n rst_wclk*}]
lappend north clk_core clk_axi_out
lappend north {*}[ports_matching {trigger_in marker_out axi_aw* axi_w* axi_b* axi_ar* axi_r* scan_out*}]
set middle [expr {$die_width / 2}]
place_pin_row $north north {M3 M5} [expr {$middle - 60}] [expr {$middle + 100}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the top's edge"
  }
}
