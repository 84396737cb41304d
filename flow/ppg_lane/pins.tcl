source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($units)}]
set east [expr {[$core xMax] / double($units)}]
set symbols 96

# SOUTH EDGE
# Symbol-major, symbol 0 at the west end, each symbol's code bits MSB first,
# with the word clock and the forwarded clock between symbols 47 and 48.
set south {}
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
  if {$symbol == $symbols / 2} {
    lappend south tx_fclk tx_wclk
  }
  for {set bit 6} {$bit >= 0} {incr bit -1} {
    lappend south "tx_data\[[expr {7 * $symbol + $bit}]\]"
  }
}
place_pin_row $south south {M3 M5} $west $east

# NORTH EDGE
# Each symbol's pair of pattern bits sits over its code bits on the south
# edge. Control ports fill the gaps, clock and resets at the centre.
set pairs {}
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
  lappend pairs [list "pat_data\[[expr {2 * $symbol}]\]" "pat_data\[[expr {2 * $symbol + 1}]\]"]
}
set west_controls [ports_matching {scan_in* scan_en scan_mode cfg_poly* cfg_seed* cfg_source* cfg_level* cfg_invert cfg_gray cfg_precode cfg_sweep cfg_adjust}]
set centre_controls {rst_core_n clk_core pat_first pat_run rst_wclk_n}
set east_controls [ports_matching {cfg_rotate* cfg_step* cfg_coef* cfg_update cfg_ack sts_* scan_out*}]

set north [interleave_groups [lrange $pairs 0 [expr {$symbols / 2 - 1}]] $west_controls]
lappend north {*}$centre_controls
lappend north {*}[interleave_groups [lrange $pairs [expr {$symbols / 2}] end] $east_controls]
place_pin_row $north north {M3 M5} $west $east

# Every port must have been placed by the lists above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the lane edge"
  }
}
