source [file join [file dirname [info script]] ppg_top_1g25_eco1.func.sdc]

# MARKER ONCE
# As in the 1.1667 GHz grade, the marker once path is a timed clk_axi to clk_core path.
