# Instances whose names match any of the patterns
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Cell area in square microns
proc cell_area {instances} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  return $area
}

# Keeps the instances inside the boxes {x0 y0 x1 y1 ..}, in microns, during
# global placement.
proc make_region {name boxes instances} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set width 0
  set height 0
  foreach {x0 y0 x1 y1} [lmap value $boxes {expr {round($value * $units)}}] {
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set width [expr {$width + $x1 - $x0}]
    set height [expr {max($height, $y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  puts [format "region %-12s %5d cells %8.1f um2 in %.1f x %.1f um" $name [llength $instances] \
    [cell_area $instances] [expr {$width / double($units)}] [expr {$height / double($units)}]]
}
