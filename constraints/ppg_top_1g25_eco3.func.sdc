source [file join [file dirname [info script]] ppg_top_1g25_eco2.func.sdc]

# SEED COPIES AND DIVIDED CLOCK
# As in the 1.1667 GHz grade, the copies' load is a timed clk_core to clk_axi path.
