include = "signoff/ppg_top_eco2.limits.toml"
design = "designs/ppg_top_eco2.json"

[files]
synth = "build/eco2/ppg_top/1_synth.v"
def = "build/eco2/ppg_top/final.def"
gds = "build/eco2/ppg_top/final.gds"

# ECO2 adds no port and no crossing, so its constraints are ECO1's.
[[mode]]
name = "func"
sdc = ["constraints/ppg_top_eco2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppg_top_eco2.shift.sdc"]

# MACROS
[[macro]]
name = "ppg_lane"
lef = "build/eco1/ppg_lane/views/ppg_lane.lef"
gds = "build/eco1/ppg_lane/views/ppg_lane.gds"
lib = { slow = "build/eco1/ppg_lane/views/ppg_lane_slow.lib", typical = "build/eco1/ppg_lane/views/ppg_lane_typical.lib", fast = "build/eco1/ppg_lane/views/ppg_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# PORT BUDGETS
[[timing.port]]
name = ["rst_core_n", "rst_axi_n", "rst_wclk*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.215]
output_ns = [0.0, 0.215]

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
from = ["u_lane*cfg_ack", "u_lane*cfg_error_ack", "u_lane*sts_*"]
reason = "each lane's acknowledge toggles and status, synchronized into clk_axi by the register file"

[[crossing]]
scheme = "static"
from = ["u_regs*"]
to = ["u_lane*"]
reason = "lane fields, seeds, update toggles and error request toggles, which the lane synchronizes and loads into its own shadow registers or acknowledges"

[[crossing]]
scheme = "other"
from = ["lane_reset_n", "rst_wclk*"]
to = ["u_lane*"]
modes = ["func"]
reason = "the lanes' core reset (rst_core_n after the register file's reset, from one clk_core flop) and their own resets, which each lane synchronizes into both of its clocks, checked by the lane's own sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized in the top into clk_core and clk_axi"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's four chains after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; transparent only while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every access is a full 32-bit word, so the byte-address bits are ignored, as the interface specification states"

# FROZEN
# ECO2 is made in metal alone on the ECO1 top of the grade as routed: the base layers (every cell, fill
# and tie cells included, with its master and place), the outline, the ports, the pins and their order
# are the ECO1 top's.
[frozen]
start = "build/eco1/ppg_top/final.def"
keep = ["base_layers", "outline", "ports", "pins", "pin_order"]
reason = "a metal-only change binds free spare cells of the base; no cell is added, removed, moved or resized"

# ECO SIZE
# On the release 1.4.1 base the binding takes 9 spare cells (a flop and 8 gates) at both grades and
# changes the pins of 37 nets: the 8 gates' outputs, the 7 released nets that the new gates read or
# whose loads they take over, the spare flop's scan output, which now also feeds the logic, and the 21
# tie nets whose inputs (20 gate inputs and the flop's D) were taken. The router holds every other
# wire, so nets rerouted is held to those 37. No cell may come, go, move or change size.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37
