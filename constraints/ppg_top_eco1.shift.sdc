source [file join [file dirname [info script]] ppg_top.shift.sdc]

# ERROR HANDSHAKE
# The top has no new port, and the new registers shift with the other clk_axi flops.
