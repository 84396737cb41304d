# OUTPUT ROW
# The 672 output flops and the forwarded-clock gate hang on a buffer of their
# own in the middle of the row. Their sub-tree is built on its net, so that
# the gate's clock pin is balanced with the flops and the row keeps its
# skew small, apart from the rest of tx_wclk.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_cells [get_cells {u_output.data_q* u_output.u_fclk_gate.*}]
set row_pins [get_pins -of_objects $row_cells -filter "lib_pin_name == CLK"]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set south [expr {[$core yMin] / double($units) + 1.35}]
set row_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $row_pins \
  -buffer_name output_clock -net_name output_clock -location [list $middle $south]]
set row_net [[[ord::get_db_block] findInst [get_full_name $row_root]] findITerm Y]
set row_net [[$row_net getNet] getName]
puts "output row: [llength $row_pins] clock pins on $row_net"

# TREES
# The row's sub-tree is built first, so that the tx_wclk tree then balances
# its root against the row's own insertion delay. The row keeps to 20 ps,
# which the data window needs, and the rest of the lane to the same bound.
clock_tree_synthesis -clk_nets [list $row_net] -max_skew 20 -buf_list $clock_buffers
clock_tree_synthesis -clk_nets {clk_core tx_wclk} -max_skew 20 -buf_list $clock_buffers \
  -sink_clustering_size 48 -sink_clustering_max_diameter 25 \
  -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L
