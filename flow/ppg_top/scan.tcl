# TOP SCAN CHAINS
# Chains 0 to 3 share the top's flops, clk_core and clk_axi alike, ordered by
# clock tree so that each chain changes tree at most once, through a lockup
# latch. The lanes' chains pass straight through the top's ports.
set scan_chains {
  0 *
  1 *
  2 *
  3 *
}
