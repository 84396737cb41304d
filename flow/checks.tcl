# STAGE CHECKS
# Fails the stage on constraints that match nothing, endpoints without a
# constraint, a macro out of place and a supply pin on no net. Clock outputs
# are no data endpoints, and scan inputs count once they are stitched.
set block [ord::get_db_block]
set faults {}
foreach query $::unmatched_queries {
  lappend faults "constraint matches nothing: $query"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $::env(REPORTS)/$::env(STAGE).unconstrained.txt
set open_endpoints {}
foreach line [split [exec cat $::env(REPORTS)/$::env(STAGE).unconstrained.txt] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match *unconstrained* $name] || $name in $clock_sources} {
    continue
  }
  if {[string match */SI $name]} {
    set iterm [$block findITerm [string map {\\ ""} $name]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      continue
    }
  }
  lappend open_endpoints $name
}
if {[llength $open_endpoints] > 0} {
  lappend faults "[llength $open_endpoints] unconstrained endpoints, such as [lrange $open_endpoints 0 4]"
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}
# Before legalization the cells stand off the rails, so only the grid itself
# is checked then.
set grid_check {-floorplanning}
if {[info exists legal_placement] && $legal_placement} {
  set grid_check {}
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
    lappend faults "supply $net: $message"
  }
}

# SPARE CELLS
# Once placed, every spare keeps its master, place and fixed status through
# every later stage, and its gates and tie cells stay dont_touch. A group
# holds the thirteen cells and 24 tie cells that flow/spares.tcl gives it.
set spare_masters {flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33
  inv0 INVx1 inv1 INVx1 aoi AOI22xp5 oai OAI22xp5 xor XOR2xp5 buf BUFx2 hold HB1xp67}
set spare_groups_found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_([a-z]+[0-9]?)(_tie[A-Z0-9]+)?$} $name -> group kind tie]} {
    continue
  }
  dict incr spare_groups_found $group
  set master [[$inst getMaster] getName]
  if {$tie ne ""} {
    set want [expr {$kind in {aoi oai xor buf hold} ? "TIEHIx1" : "TIELOx1"}]
  } elseif {[dict exists $spare_masters $kind]} {
    set want [dict get $spare_masters $kind]
  } else {
    set want unknown
  }
  if {$master ne "${want}_ASAP7_75t_R"} {
    lappend faults "spare $name is $master"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {($tie ne "" || ![string match flop* $kind]) && ![$inst isDoNotTouch]} {
    lappend faults "spare $name is not dont_touch"
  }
}
dict for {group count} $spare_groups_found {
  if {$count != 37} {
    lappend faults "spare group $group holds $count cells"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "[llength $faults] faults in stage $::env(STAGE)"
}
