source [file join [file dirname [info script]] ppg_lane_1g25_eco1.func.sdc]

# FIRST-WORD SETTINGS
# As in the 1.1667 GHz grade, the hold of the shadow load is a timed tx_wclk path.
