foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# VIA RESISTANCE
# The kit's LEF gives the cut layers no resistance. They take the values of
# the kit's RC settings (kohm there, ohm here).
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]]
close $settings
if {![llength $vias]} {
  error "no via resistance in the kit's RC settings"
}
foreach {line layer kohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
}

# PARASITICS
# The kit's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
