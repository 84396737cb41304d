source [file join [file dirname [info script]] ppg_top_eco1.shift.sdc]

# MARKER ONCE
# The top has no new port, and the new register is a spare flop that already shifts in its chain.
