# LANE SCAN CHAINS
# Chain 0 holds the clk_core flops, chains 1 to 3 the tx_wclk flops from west
# to east, so that no chain crosses a clock.
set scan_chains {
  0 clk_core
  1 tx_wclk
  2 tx_wclk
  3 tx_wclk
}
