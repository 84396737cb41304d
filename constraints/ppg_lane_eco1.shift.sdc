source [file join [file dirname [info script]] ppg_lane.shift.sdc]

# ERROR HANDSHAKE
# cfg_error is taken with the cfg_* inputs above. Its acknowledge leaves the lane as cfg_ack does.
set error_ack [get_ports cfg_error_ack]
set_output_delay {*}$word_clock -max 5000 $error_ack
set_output_delay {*}$word_clock -min 0 $error_ack
