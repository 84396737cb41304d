include = "signoff/ppg_top_eco1.limits.toml"
design = "designs/ppg_top_eco1.json"

[files]
synth = "build/eco1/ppg_top/1_synth.v"
def = "build/eco1/ppg_top/final.def"
gds = "build/eco1/ppg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppg_top_eco1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppg_top_eco1.shift.sdc"]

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
# The ECO starts from the top's released final DEF, read with the ECO lane's abstract. Outline, ports,
# pins and their order are the released ones. Start cells that the patch left without a load are
# removed, and only those.
[frozen]
start = "build/ppg_top/final.def"
keep = ["outline", "placement", "ports", "pins", "pin_order"]
except = [
  "u_axi._369_", "u_axi._376_", "u_axi._440_", "u_axi._438_", "u_regs._2813_", "u_regs._2929_",
  "u_regs._3209_", "u_axi._437_", "u_regs._2791_", "u_regs._2928_", "u_regs._3208_", "u_regs._3207_",
  "u_axi._436_", "u_regs._2782_", "u_regs._2786_", "u_regs._2790_", "u_regs._2925_", "u_regs._2927_",
  "rebuffer9248", "u_axi._435_", "u_regs._2779_", "u_regs._3204_"
]
reason = "the 22 gates and buffers fed only the old cones of the AXI read data bits 0 and 7, the response error flags and the lanes' error inputs, which the patch replaced; their list is the patch stage's report"

# ECO SIZE
# On the release 1.4.1 base the patch adds 123 cells (111 gates and 12 flops) and changes the pins of 298
# nets, and the repair of its nets adds 53 cells and changes 104 more. Cells added may reach three times
# the patch, for repair buffers. Rerouting a net moves its neighbours too: the router rerouted 2.2 times
# the nets that patch and repairs changed, so nets rerouted may reach two and a half times the 402. No
# start cell may move.
[[goal]]
figure = "cells_added"
max = 369

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1005
