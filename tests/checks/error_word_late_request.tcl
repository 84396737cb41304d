# Forty delay cells ahead of lane 2's first request synchronizer flop, so that a request can reach the
# lane two tx_wclk edges after the write pointer of the same clk_core edge.
set data_pin [get_pins {u_lane2/u_error.u_error_sync.stage1_reg$_DFF_P_/D}]
for {set stage 0} {$stage < 40} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $data_pin -buffer_name late_error_request
}
