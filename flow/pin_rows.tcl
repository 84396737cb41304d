# Places ports in the given order, evenly spaced from west to east along the
# north or south edge between x_low and x_high, cycling through the layers and
# keeping each pin on a track of its own layer.
proc place_pin_row {ports edge layers x_low x_high} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge eq "south"} {
    set y [expr {[$die yMin] / double($units)}]
  } else {
    set y [expr {[$die yMax] / double($units)}]
  }
  set count [llength $ports]
  set step [expr {($x_high - $x_low) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set origin [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $origin}]
    set x [expr {round(($x_low + ($index + 0.5) * $step) * $units)}]
    set x [expr {$origin + round(double($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($units)}] $y] -force_to_die_boundary
    incr index
  }
}

# Merges groups into one row so that the groups of each list keep their order
# and both lists spread evenly over the row.
proc interleave_groups {first second} {
  set keyed {}
  set count [llength $first]
  for {set index 0} {$index < $count} {incr index} {
    lappend keyed [list [expr {($index + 0.5) / $count}] [lindex $first $index]]
  }
  set count [llength $second]
  for {set index 0} {$index < $count} {incr index} {
    lappend keyed [list [expr {($index + 0.5) / $count}] [lindex $second $index]]
  }
  set row {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend row {*}[lindex $entry 1]
  }
  return $row
}

# Port names of a bus, or of single ports, in the order of the patterns
proc ports_matching {patterns {order increasing}} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary -$order $found]
  }
  return $names
}
