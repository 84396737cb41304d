source $::env(FLOW_DIR)/load.tcl

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same size and flavour, under
# its own name. Scan enable is wired now. Scan inputs stay open until the
# chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(REPORTS)/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "flops without a scan twin [llength $kept]"
foreach entry $kept {
  puts $report "  $entry"
}
close $report
puts "scan flops $swapped, without a twin [llength $kept]"

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
