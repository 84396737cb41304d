# A database reads as it was written. A DEF is read with the abstracts of this
# build, so that a block may bring pins that its released abstract lacked,
# and gets the released supply connections again.
if {[string match *.odb $::env(START_IN)]} {
  read_db $::env(START_IN)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(START_IN)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

set block [ord::get_db_block]
puts "start: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_db $::env(STAGE_OUT)
