# Bintulu-PPG top level with ECO1, ECO2 and ECO3 (repair of the seed copies and the divided clock): the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the planned 13,000, lanes and SRAMs aside

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 5.0               # a read every cycle

# Functional clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.857
uncertainty_ns = [0.010, 0.0257]

[[timing.clock]]
name = "clk_axi*"
modes = ["func"]
period_ns = 1.714
uncertainty_ns = [0.010, 0.0514]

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

# North edge: AXI4-Lite at 55% of clk_axi, events at 45% of clk_core
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

[[timing.port]]
name = ["trigger_in", "marker_out"]
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

# South edge: each lane's 672 data bits within +/-75 ps of its tx_fclk rising edge
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.075, -0.075]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 96 symbols per tx_wclk cycle on every lane
[[goal]]
figure = "bench_symbols_per_wclk"
min = 96

# The released outline: 509.328 x 129.6 um die
[[goal]]
figure = "die_area_um2"
max = 66010
