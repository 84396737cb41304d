# LANE SPARE GROUPS
# Seven groups on a grid over the core, four in a row at 18 um and three
# in a row near the north edge, which puts every point of the core within
# about 25 um of a group and keeps the lane's utilization at 62%: an eighth
# group took it to 62.41%. The lower row takes tx_wclk flops, the northern
# row clk_core flops, where the lane's clk_core registers stand. No group touches the rows of the output stage on the south edge or
# the port buffers on the north edge.
set spare_groups {}
foreach x {16.0 47.0 79.0 110.0} {
  lappend spare_groups [list $x 18.0 tx_wclk]
}
foreach x {21.0 63.0 105.0} {
  lappend spare_groups [list $x 56.0 clk_core]
}
set spare_keepouts {
  {0 0 125.712 6.0}
  {0 60.5 125.712 62.64}
}

# Before the tree both clocks reach their registers straight from the port.
proc spare_clock_net {clock} {
  return [[[ord::get_db_block] findBTerm $clock] getNet]
}
