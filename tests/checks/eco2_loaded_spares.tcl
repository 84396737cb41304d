# Every net that a spare cell drives carries 400 fF, so the paths through ECO2's spares miss setup.
foreach pin [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0} {
    set_load 400 $net
  }
}
