# Eight buffers ahead of one register file flop's clock pin, so that clk_axi is skewed past 100 ps.
set flop [lindex [get_cells -of_objects [all_registers -clock [get_clocks clk_axi] -edge_triggered -clock_pins]] end]
set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -buffer_name late_axi_clock
}
