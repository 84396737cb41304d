source [file join [file dirname [info script]] ppg_top_eco2.shift.sdc]

# SEED COPIES
# The top has no new port, and the patch's gates shift nothing.
