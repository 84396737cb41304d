include = "signoff/ppg_lane_eco3.limits.toml"
design = "designs/ppg_lane_eco3.json"

[files]
synth = "build/eco3/ppg_lane/1_synth.v"
def = "build/eco3/ppg_lane/final.def"
gds = "build/eco3/ppg_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppg_lane_eco3.func.sdc"]

# ECO3 adds no port, so its shift constraints are ECO1's.
[[mode]]
name = "shift"
sdc = ["constraints/ppg_lane_eco1.shift.sdc"]

# PORT BUDGETS
# Shares of the paths that the top completes; doc/constraints.rst derives them.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pat_data*", "pat_run", "pat_first"]
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["cfg_ack", "cfg_error_ack", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.075, -0.075]
against = "pin"

# Bounded by set_max_delay, so these budgets are the top's share of the bound
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_core_n", "rst_wclk_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer*write_gray_q*"]
reason = "the elastic buffer's Gray write pointer, which changes one bit per clk_core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_update"]
reason = "the update toggle, held by the register file until the lane acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_error"]
reason = "the error request toggle, held by the register file until the lane acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_buffer*storage_q*"]
reason = "buffer words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["cfg_*"]
reason = "configuration fields, held while an update is pending and loaded after the update toggle is synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_wclk_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized into both clk_core and tx_wclk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"

# LANE BENCH
# The lane's own ports can bring a run word right before a first word, which the top never sends, and
# drive the error handshake directly.
[[extra_bench]]
top = "ppg_lane_tb"
files = ["build/eco3/src/model/ppg_model_pkg.sv", "build/eco3/src/tests/lane/ppg_lane_bench_pkg.sv", "build/eco3/src/tests/lane/ppg_lane_tb.sv"]
inc = ["build/eco3/src/rtl/common"]
plusargs = ["+test=back_to_back", "+test=adjust", "+test=restart", "+test=error_run", "+test=error_first", "+test=error_reset", "+test=error_early"]
timescale = "1ns/1ps"

# FROZEN
# ECO3 starts from the grade's ECO1 lane as routed, and no pin changes.
[frozen]
start = "build/eco1/ppg_lane/final.def"
keep = ["outline", "placement", "pins"]
reason = "ECO3 adds gates to the lane's logic and moves no start cell and no pin"

# ECO SIZE
# The patch adds 8 gates and changes the pins of 20 nets, and the repair of its nets adds no cell and
# changes 18 more. The goals allow twice the patch's cells, for repair buffers,
# and twice the 38 nets, for the neighbours that the router moves. No start cell may move.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 76
