# GRADE
# A grade's own file names this one after its figures. Read alone, it takes the 1.1667 GHz grade.
if {![info exists grade]} {
    source [file join [file dirname [info script]] grades 1g1667.tcl]
}

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name tx_wclk -period $core_period [get_ports tx_wclk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {clk_core tx_wclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core tx_wclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Hold both test inputs low, so that the forwarded-clock gate follows its enable and every scan flop
# takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The timing views leave the driver out, because the top would count it a second time in every arc.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set word_clock [at_mean_arrival tx_wclk]

# BROADCAST WORD
set broadcast [get_ports {pat_data* pat_run pat_first}]
set_input_delay {*}$core_clock -max $broadcast_budget $broadcast
set_input_delay {*}$core_clock -min 0 $broadcast

# CONFIGURATION
set configuration [get_ports cfg_* -filter "direction == input"]
set_input_delay -clock clk_core -max $config_budget $configuration
set_input_delay -clock clk_core -min 0 $configuration

# The fields come from the top's register file and reach tx_wclk logic only through the update
# synchronizer and the shadow registers. Bound them by one tx_wclk period and leave hold untimed.
set_max_delay -ignore_clock_latency $core_period -from $configuration -to [get_clocks tx_wclk]
set_false_path -hold -from $configuration -to [get_clocks tx_wclk]

# STATUS
set status [get_ports {cfg_ack sts_*}]
set_output_delay {*}$word_clock -max $status_budget $status
set_output_delay {*}$word_clock -min 0 $status

# RESETS
set resets [get_ports {rst_core_n rst_wclk_n}]
set_input_delay -clock clk_core -max $reset_budget $resets
set_input_delay -clock clk_core -min 0 $resets

# Both resets are asynchronous and feed only the reset synchronizers of each domain. Bound them by one
# period and leave removal untimed.
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
set core_chain_in [get_ports {scan_in[0]}]
set word_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max $lane_scan_budget $core_chain_in
set_input_delay {*}$core_clock -min 0 $core_chain_in
set_input_delay {*}$word_clock -max $lane_scan_budget $word_chains_in
set_input_delay {*}$word_clock -min 0 $word_chains_in

set core_chain_out [get_ports {scan_out[0]}]
set word_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max $lane_scan_budget $core_chain_out
set_output_delay {*}$core_clock -min 0 $core_chain_out
set_output_delay {*}$word_clock -max $lane_scan_budget $word_chains_out
set_output_delay {*}$word_clock -min 0 $word_chains_out

# CROSSINGS
# The elastic buffer passes words and the Gray write pointer from clk_core to tx_wclk, read only after the
# pointer has crossed its synchronizer. Bound every such path by one tx_wclk period and leave hold untimed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks tx_wclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_wclk]

# FORWARDED CLOCK AND DATA WINDOW
if {[info exists timing_views]} {
    # The views keep tx_fclk as an output of tx_wclk, so that the top can trace its own forwarded clock
    # through the lane.
    set_output_delay {*}$word_clock 0 [get_ports {tx_fclk tx_data*}]
} else {
    create_generated_clock -name tx_fclk -source [get_ports tx_wclk] -divide_by 1 [get_ports tx_fclk]
    set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks tx_fclk]
    set_clock_uncertainty -hold 10 [get_clocks tx_fclk]
    set_output_delay -clock tx_fclk -max -75 [get_ports tx_data*]
    set_output_delay -clock tx_fclk -min 75 [get_ports tx_data*]

    # Every bit must reach the port within 75 ps of the tx_fclk edge that the same tx_wclk edge produces.
    # Compare both on that one edge, setup and hold alike. The testbench asserts that every word
    # changes with the rising tx_fclk edge of the same tx_wclk edge, never between two of them.
    set_multicycle_path 0 -setup -to [get_ports tx_data*]
    set_multicycle_path -1 -hold -to [get_ports tx_data*]
}
