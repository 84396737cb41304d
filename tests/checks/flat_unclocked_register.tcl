# One register's clock pin is held at 0, so its data pin ends no timed path.
set_case_analysis 0 [lindex [all_registers -edge_triggered -clock_pins] 0]
