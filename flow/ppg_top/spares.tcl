# TOP SPARE GROUPS
# Ten groups over the top's standard-cell area: four in the strip between
# the lanes and the SRAM row, one north of the SRAMs, three in the register
# file (x = 264 to 372 um, where every clk_axi leaf lies) and two beside
# the pattern store's marker and read registers (x = 380 to 420 um on the
# north strip). Only the register file's groups take clk_axi flops; all
# others take clk_core flops. None may touch the port band or the lanes,
# whose halo the spare stage adds to every macro.
set spare_groups {
  {40.0 72.5 clk_core}
  {130.0 72.5 clk_core}
  {220.0 72.5 clk_core}
  {460.0 72.5 clk_core}
  {110.0 126.0 clk_core}
  {312.0 100.0 clk_axi}
  {350.0 88.0 clk_axi}
  {318.0 118.0 clk_axi}
  {400.0 126.0 clk_core}
  {440.0 126.0 clk_core}
}
set spare_keepouts {
  {0 0 509.328 67.23}
}

# clk_core reaches its registers from the port before the tree; clk_axi
# from the divider's mux, whose net is the one that most register-file
# flops share.
proc spare_clock_net {clock} {
  set block [ord::get_db_block]
  if {$clock eq "clk_core"} {
    return [[$block findBTerm clk_core] getNet]
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      dict incr counts [[[$inst findITerm CLK] getNet] getName]
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "no register-file flop for $clock"
  }
  return [$block findNet $best]
}
