# Lane 2's forwarded-clock port carries 150 fF, so every bit of that lane comes early against it.
set_load 150 [get_ports tx_fclk2]
