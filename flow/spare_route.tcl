# DESIGN
# The router moves wires of other nets to make way, whatever their wire type
# or dont_touch. Every net but the changed ones is therefore made special,
# with its shapes as special wires, and its own wire is set aside until the
# changed nets are routed. The session starts from the DEF, because one
# started from the database is known to crash once its nets are special.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_IN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

set changed [dict create]
foreach name [split [string trim [read [open $::env(SPARE_NETS)]]] \n] {
  dict set changed $name 1
}

# HELD WIRES
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "held nets [expr {[llength $held] / 2}], nets to route [dict size $changed]"

# ROUTE
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/$::env(STAGE).drc.rpt -verbose 1 -bridge_antennas

# HELD WIRES BACK
foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
write_db $::env(STAGE_OUT)
