set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set run "$::env(CHECK_DESIGN) $mode $corner"
set faults 0
set passed 0

proc item {text fault} {
  if {$fault eq ""} {
    puts "$::run: $text  pass"
    incr ::passed
  } else {
    puts "$::run: $text  FAIL ($fault)"
    incr ::faults
  }
}

proc finish {} {
  puts "$::passed passed, $::faults failed"
  exit [expr {$::faults > 0}]
}

# INPUTS
set missing {}
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_REPORT CHECK_SIGNOFF_SDC} {
  if {![file exists $::env($name)]} {
    lappend missing $::env($name)
  }
}
foreach library $::env(CHECK_LIBS) {
  if {![file exists $library]} {
    lappend missing $library
  }
}
if {[llength $missing] > 0} {
  item "inputs" "missing [join $missing {, }]"
  finish
}

# SELF-CONTAINED SDC
# A delivered SDC that still reads another file is refused unread, because
# chip integration would not have that file.
set input [open $::env(CHECK_SDC)]
set sdc_text [read $input]
close $input
set outside [regexp -all -inline -line {^\s*(?:source|include|load|package)\M.*$} $sdc_text]
if {[llength $outside] > 0} {
  item "SDC reads no other file" "[string trim [lindex $outside 0]]"
  finish
}

# CLEAN SESSION
# Only the hand-off views: the netlist, the corner's Liberty and the SPEF.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# Sign-off also times recovery and clock gating checks.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every query that finds nothing is recorded, as is any error.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
foreach query $queries {
  rename $query real_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [real_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
foreach query $queries {
  rename $query {}
  rename real_$query $query
}
if {$failed} {
  item "SDC loads" $message
  finish
}
if {[llength $unmatched] > 0} {
  item "SDC loads" "[llength $unmatched] queries match nothing, first [lindex $unmatched 0]"
} else {
  item "SDC loads, every object found" ""
}
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS AS HELD
# Written back in sign-off's units and compared, command by command, with
# the constraints that sign-off held at the same mode and corner. Reference
# pins are set aside, because sign-off picks one a corner.
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(CHECK_HELD_SDC)

proc sdc_commands {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {![regexp {^(set_|create_|group_path|current_design)} $line] || [string match set_cmd_units* $line]} {
      continue
    }
    regsub -all {\s+} $line " " line
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin PIN" line
    dict incr commands $line
  }
  return $commands
}

proc only_in {first second} {
  set found {}
  dict for {command count} $first {
    if {![dict exists $second $command] || [dict get $second $command] != $count} {
      lappend found $command
    }
  }
  return $found
}

set held [sdc_commands $::env(CHECK_HELD_SDC)]
set signed [sdc_commands $::env(CHECK_SIGNOFF_SDC)]
set only_held [only_in $held $signed]
set only_signed [only_in $signed $held]
set count [tcl::mathop::+ 0 {*}[dict values $held]]
if {[llength $only_held] == 0 && [llength $only_signed] == 0} {
  item "constraints as held equal sign-off's, $count commands" ""
} else {
  puts "only here: [lrange $only_held 0 4]"
  puts "only in sign-off: [lrange $only_signed 0 4]"
  item "constraints as held equal sign-off's" \
    "commands differ, [llength $only_held] here and [llength $only_signed] in sign-off's"
}

# REFERENCE PINS
proc reference_pins {text} {
  lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {set pin}]
}
set input [open $::env(CHECK_SIGNOFF_SDC)]
set signoff_pins [reference_pins [read $input]]
close $input
puts "reference pins: [join [reference_pins $sdc_text] {, }]"
puts "sign-off's at $corner: [join $signoff_pins {, }]"

# UNTIMED ENDPOINTS
# Only the output port of a clock may end no timed path. Registers that get
# no clock edge leave their paths untimed while the worst slack can still
# agree with sign-off, as the kit's own clock gate views do in shift mode.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set untimed {}
foreach found [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $found 1 end] {
    if {$name ni $clock_ports} {
      lappend untimed $name
    }
  }
}
if {[llength $untimed] == 0} {
  item "every endpoint timed but the clock outputs" ""
} else {
  item "every endpoint timed" "[llength $untimed] untimed, first [lindex $untimed 0]"
}

# WORST SLACK AGAINST SIGN-OFF
# Sign-off's figures are in ns, the session's times in its own unit.
# Only the report's own figures count, the first flat "figures" object.
set input [open $::env(CHECK_REPORT)]
set report [read $input]
close $input
set figures ""
regexp {"figures":\s*\{([^\{\}]*)\}} $report -> figures
set tolerance 1.0
set per_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
foreach {kind delay} {setup max hold min} {
  if {$kind ni $::env(CHECK_KINDS)} {
    continue
  }
  set figure ${kind}_slack_${mode}_${corner}_ns
  if {![regexp "\"$figure\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $figures -> signoff_ns]} {
    item "$kind slack" "sign-off's report has no $figure"
    continue
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    item "$kind slack" "no $kind path was timed"
    continue
  }
  set end [lindex $ends 0]
  set slack [expr {[get_property $end slack] * $per_ps}]
  set signoff [expr {$signoff_ns * 1000}]
  set apart [expr {abs($slack - $signoff)}]
  set text [format "%s slack %.3f ps at %s, sign-off %.3f ps, %.3f ps apart" \
    $kind $slack [get_full_name [get_property $end endpoint]] $signoff $apart]
  item $text [expr {$apart > $tolerance ? "more than $tolerance ps" : ""}]
}

finish
