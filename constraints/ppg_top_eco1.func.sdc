source [file join [file dirname [info script]] ppg_top.func.sdc]

# ERROR HANDSHAKE
# The top has no new port. Each lane's error request leaves the register file on clk_axi and its
# acknowledge comes back on tx_wclk, so both fall under the clk_axi and tx_wclk bounds above, as the update
# handshake does.
