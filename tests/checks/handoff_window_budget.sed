# The window's late budget of tx_data[582] moves from -75 to -70 ps.
s/^set_output_delay -75\.0* \(-clock \[get_clocks {tx_fclk}\] -max .*\[get_ports {tx_data\[582\]}\]\)$/set_output_delay -70.000000 \1/
