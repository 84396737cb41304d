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

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "[llength $faults] faults in stage $::env(STAGE)"
}
