# Weaver-TLDL scan shift mode (ps, fF)

set constraints_dir [file dirname [info script]]

# Clock
# The functional clock pins are not clocks here: scan_mode selects scan_clk at the root of all five trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode select
# Shift: the clock muxes pass scan_clk, the reset synchronizers are held released, and every scan flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir derates.tcl]

source /opt/signoff/sdc.tcl

# Functional clock pins
# They are no clocks here, and scan_mode blocks each at its root mux. Tying them low for the analysis
# changes no path and leaves no input untimed.
set_case_analysis 0 [get_ports {core_clk phy_rx_clk phy_tx_clk afu_clk reg_clk}]

# Scan ports
# The tester drives scan_in and samples scan_out on scan_clk with 2 ns each way, a fifth of the period.
set tester_edge [at_mean_arrival scan_clk]
set_input_delay {*}$tester_edge -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$tester_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$tester_edge -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$tester_edge -min 0 [get_ports scan_out[*]]

# Functional ports
set functional_inputs [get_ports {phy_rx_lane_* afu_rx_* afu_tx_* cfg_*} -filter "direction == input"]
set functional_outputs [get_ports {phy_tx_lane_* afu_rx_* afu_tx_* cfg_*} -filter "direction == output"]
# The tester holds the functional inputs still while it shifts, so they are bounded to one shift period
# as asynchronous inputs are.
set_max_delay -ignore_clock_latency -from $functional_inputs 10000
# Held inputs have no hold relation to scan_clk.
set_false_path -hold -from $functional_inputs
# Functional outputs are not sampled in shift; they are bounded to one shift period.
set_max_delay -ignore_clock_latency -to $functional_outputs 10000
# Unsampled outputs have no hold requirement.
set_false_path -hold -to $functional_outputs

# Resets
set reset_inputs [get_ports {core_rst_n phy_rx_rst_n phy_tx_rst_n afu_rst_n reg_rst_n}]
# The reset pins are asynchronous and reach only the reset synchronizers' clear pins, whose outputs scan_mode
# holds released. Their assertion must still land within one scan_clk period.
set_max_delay -ignore_clock_latency -from $reset_inputs 10000
# Reset release has no hold relation to scan_clk, as in functional mode.
set_false_path -hold -from $reset_inputs
