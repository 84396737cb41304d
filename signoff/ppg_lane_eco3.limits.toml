# Bintulu-PPG lane partition with ECO1 and ECO3 (repair of the first-word settings): the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clocks: 1.1667 GHz, setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.857
uncertainty_ns = [0.010, 0.0257]

[[timing.clock]]
name = ["tx_wclk*", "tx_fclk*"]
modes = ["func"]
period_ns = 0.857
uncertainty_ns = [0.010, 0.0257]

# Scan shift: 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Throughput: 96 symbols per tx_wclk cycle on every lane
[[goal]]
figure = "bench_symbols_per_wclk"
min = 96

# Outline fixed at RTL freeze: 125.712 x 62.64 um die, lane utilization 62%
[[goal]]
figure = "die_area_um2"
max = 7875
