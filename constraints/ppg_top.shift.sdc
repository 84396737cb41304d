# CLOCKS
# scan_mode passes clk_core through the clock mux, so the register clock is clk_core itself here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_generated_clock -name clk_axi_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_axi_out]

foreach lane {0 1 2 3} {
    create_clock -name tx_wclk$lane -period 10000 [get_ports tx_wclk$lane]
    create_generated_clock -name tx_fclk$lane -source [get_ports tx_wclk$lane] -divide_by 1 [get_ports tx_fclk$lane]

    # The lane's timing view gives tx_fclk an arc from each edge of tx_wclk. Keep only the unate sense
    # there, so that each edge of tx_fclk follows the same edge of tx_wclk. Where the lane is linked as a
    # netlist, its tx_fclk is a module pin behind the lane's own positive-unate clock gate, so the sense
    # needs no constraint and none is set.
    if {![get_property [get_cells u_lane$lane] is_hierarchical]} {
        set_sense -type clock -positive -clocks [get_clocks tx_wclk$lane] [get_pins u_lane$lane/tx_fclk]
    }
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# TEST MODE
# Hold both test inputs high, so that the clock mux passes clk_core, every scan flop takes its chain input
# and the lanes' forwarded-clock gates are open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_axi_out]

# SCAN CHAINS AND LANE OUTPUTS
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[8] scan_in[12] scan_in[16]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[8] scan_out[12] scan_out[16]}]
set_input_delay {*}$core_clock -max 5000 $core_chains_in
set_input_delay {*}$core_clock -min 0 $core_chains_in
set_output_delay {*}$core_clock -max 5000 $core_chains_out
set_output_delay {*}$core_clock -min 0 $core_chains_out

foreach {lane chains} {0 {5 6 7} 1 {9 10 11} 2 {13 14 15} 3 {17 18 19}} {
    set word_clock [at_mean_arrival tx_wclk$lane]
    set chains_in [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set chains_out [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set_input_delay {*}$word_clock -max 5000 $chains_in
    set_input_delay {*}$word_clock -min 0 $chains_in
    set_output_delay {*}$word_clock -max 5000 $chains_out
    set_output_delay {*}$word_clock -min 0 $chains_out
    set_output_delay {*}$word_clock -max 5000 [get_ports tx_data$lane*]
    set_output_delay {*}$word_clock -min 0 [get_ports tx_data$lane*]
}

# FUNCTIONAL PORTS
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$fabric_clock -max 5000 $axi_inputs
set_input_delay {*}$fabric_clock -min 0 $axi_inputs
set_output_delay {*}$fabric_clock -max 5000 $axi_outputs
set_output_delay {*}$fabric_clock -min 0 $axi_outputs

set_input_delay {*}$core_clock -max 5000 [get_ports trigger_in]
set_input_delay {*}$core_clock -min 0 [get_ports trigger_in]
set_output_delay {*}$core_clock -max 5000 [get_ports marker_out]
set_output_delay {*}$core_clock -min 0 [get_ports marker_out]

# RESETS
set resets [get_ports {rst_core_n rst_axi_n rst_wclk0_n rst_wclk1_n rst_wclk2_n rst_wclk3_n}]
set_input_delay -clock clk_core 0 $resets

# Every reset is asynchronous and feeds only reset synchronizers, in the top and in the lanes. Bound them
# by one period and leave removal untimed.
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets

# CROSSINGS
set word_clocks [get_clocks {tx_wclk0 tx_wclk1 tx_wclk2 tx_wclk3}]

# No chain joins clk_core and a lane's tx_wclk, and the functional paths between them carry nothing while
# scan_en is high. Bound them by one period and leave hold untimed, as in functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to $word_clocks
set_false_path -hold -from [get_clocks clk_core] -to $word_clocks
set_max_delay -ignore_clock_latency 10000 -from $word_clocks -to [get_clocks clk_core]
set_false_path -hold -from $word_clocks -to [get_clocks clk_core]
