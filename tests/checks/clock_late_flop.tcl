# Four buffers ahead of one FIR flop's clock pin, so that flop is clocked late.
set flop [lindex [get_cells -hierarchical *u_fir.partial_q*] 0]
set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -buffer_name late_clock
}
