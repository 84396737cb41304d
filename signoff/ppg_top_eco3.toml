include = "signoff/ppg_top_eco3.limits.toml"
design = "designs/ppg_top_eco3.json"

[files]
synth = "build/eco3/ppg_top/1_synth.v"
def = "build/eco3/ppg_top/final.def"
gds = "build/eco3/ppg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppg_top_eco3.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppg_top_eco3.shift.sdc"]

# MACROS
[[macro]]
name = "ppg_lane"
lef = "build/eco3/ppg_lane/views/ppg_lane.lef"
gds = "build/eco3/ppg_lane/views/ppg_lane.gds"
lib = { slow = "build/eco3/ppg_lane/views/ppg_lane_slow.lib", typical = "build/eco3/ppg_lane/views/ppg_lane_typical.lib", fast = "build/eco3/ppg_lane/views/ppg_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# DIVIDED CLOCK
# The divider is a blocking assignment, so that in simulation clk_axi rises in the same step as
# clk_core, before any register of that edge takes its new value, as the timed layout has it. Read
# through synthesis it becomes a plain flop, which clocks clk_axi after the registers have updated.
[[mutants.keep]]
module = "ppg_clocks"
reason = "its blocking divider gives clk_axi's edge its place in simulation; a mutant copy read through synthesis would clock clk_axi one step late"

# In the netlists the divider is a plain flop too. Every register of the logic on clk_core and clk_axi
# (the synthesized registers, named with "$_", and the spare flops) takes 5 ps, and the divider, the
# clock mux and the clock tree none, so that clk_axi rises before any register of the common edge
# changes, as the timed layout has it.
[sim]
delay_ps = { "u_axi.*$_*" = 5, "u_axi_reset.*$_*" = 5, "u_axi_core_reset.*$_*" = 5, "u_core_reset.*$_*" = 5, "u_regs.*$_*" = 5, "u_jump.*$_*" = 5, "u_store.*$_*" = 5, "u_run.*$_*" = 5, "u_bcast*$_*" = 5, "spare_g*_flop*" = 5, "lane_reset_n*" = 5 }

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
# ECO3 starts from the grade's ECO2 top as routed, read with the ECO3 lane's abstract. Outline, ports,
# pins and their order are the ECO2 top's. Start cells that the patch left without a load are removed,
# and only those.
[frozen]
start = "build/eco2/ppg_top/final.def"
keep = ["outline", "placement", "ports", "pins", "pin_order"]
except = ["u_regs._2323_", "u_regs._2425_", "u_regs._2461_", "u_regs._2497_"]
reason = "the four gates drove only the copies' enables, which the patch drives again from its new cones; their list is the patch stage's report"

# ECO SIZE
# The patch adds 28 gates and changes the pins of 67 nets, and the repair of its nets adds 12 cells and
# changes 45 more. Cells added may reach three times the patch, for repair
# buffers. Rerouting a net moves its neighbours too, so nets rerouted may reach two and a half times
# the 112 that patch and repairs changed. No start cell may move.
[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 280
