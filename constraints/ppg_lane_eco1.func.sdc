source [file join [file dirname [info script]] ppg_lane.func.sdc]

# ERROR HANDSHAKE
# cfg_error is one of the cfg_* inputs above, so it has the fields' input delay, their one-period bound
# into tx_wclk and no hold check, as cfg_update has. Its acknowledge leaves the lane as cfg_ack does.
set error_ack [get_ports cfg_error_ack]
set_output_delay {*}$word_clock -max $status_budget $error_ack
set_output_delay {*}$word_clock -min 0 $error_ack
