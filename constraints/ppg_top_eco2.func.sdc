source [file join [file dirname [info script]] ppg_top_eco1.func.sdc]

# MARKER ONCE
# The top has no new port. The new clk_axi flop reaches the marker gate in the pattern store on a
# clk_core path, which the clocks above time in one clk_core period as they time the loop registers.
