# Netlist for the equivalence check: scan outputs and well taps removed
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_OUT)
