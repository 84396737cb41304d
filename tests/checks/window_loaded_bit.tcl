# One data bit's port carries 150 fF, so that bit leaves late.
set_load 150 [lindex [get_ports tx_data*] 0]
