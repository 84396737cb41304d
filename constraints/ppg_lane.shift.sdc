# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name tx_wclk -period 10000 [get_ports tx_wclk]

# The forwarded clock runs in shift too, because scan_mode opens its gate.
create_generated_clock -name tx_fclk -source [get_ports tx_wclk] -divide_by 1 [get_ports tx_fclk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Hold both test inputs high, so that every scan flop takes its chain input and the forwarded-clock gate
# is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set word_clock [at_mean_arrival tx_wclk]

# SCAN CHAINS
set core_chain_in [get_ports {scan_in[0]}]
set word_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max 5000 $core_chain_in
set_input_delay {*}$core_clock -min 0 $core_chain_in
set_input_delay {*}$word_clock -max 5000 $word_chains_in
set_input_delay {*}$word_clock -min 0 $word_chains_in

set core_chain_out [get_ports {scan_out[0]}]
set word_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max 5000 $core_chain_out
set_output_delay {*}$core_clock -min 0 $core_chain_out
set_output_delay {*}$word_clock -max 5000 $word_chains_out
set_output_delay {*}$word_clock -min 0 $word_chains_out

# FUNCTIONAL PORTS
set broadcast [get_ports {pat_data* pat_run pat_first}]
set_input_delay {*}$core_clock -max 5000 $broadcast
set_input_delay {*}$core_clock -min 0 $broadcast

set outputs [get_ports {cfg_ack sts_* tx_data*}]
set_output_delay {*}$word_clock -max 5000 $outputs
set_output_delay {*}$word_clock -min 0 $outputs

set configuration [get_ports cfg_* -filter "direction == input"]
set_input_delay -clock clk_core -max 5000 $configuration
set_input_delay -clock clk_core -min 0 $configuration

# The fields reach tx_wclk logic only through the update synchronizer and the shadow registers, as in
# functional mode. Bound them by one period and leave hold untimed.
set_max_delay -ignore_clock_latency 10000 -from $configuration -to [get_clocks tx_wclk]
set_false_path -hold -from $configuration -to [get_clocks tx_wclk]

# RESETS
set resets [get_ports {rst_core_n rst_wclk_n}]
set_input_delay -clock clk_core -max 5000 $resets
set_input_delay -clock clk_core -min 0 $resets

# Both resets are asynchronous and feed only the reset synchronizers of each domain. Bound them by one
# period and leave removal untimed.
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# No chain joins the two clock trees, and the elastic buffer's paths between them carry nothing while
# scan_en is high. Bound them by one period and leave hold untimed, as in functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks tx_wclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_wclk]
