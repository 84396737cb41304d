source [file join [file dirname [info script]] ppg_top_eco2.func.sdc]

# SEED COPIES AND DIVIDED CLOCK
# The top has no new port. The seed checks now also gate the copies' load, a clk_axi path that reads
# SEED1 to SEED3 from clk_core, timed by the clocks above as the copies' data already was. The divider's
# change touches simulation only.
