# A registered output carries 400 fF, so its path misses setup.
set_load 400 [get_ports -quiet {marker_out cfg_ack}]
