source [file join [file dirname [info script]] ppg_lane_eco1.func.sdc]

# FIRST-WORD SETTINGS
# The lane has no new port. The buffer's read of a word marked first now also holds the shadow load, a
# path inside tx_wclk that the clocks above time in one period.
