# Weaver-TLDL functional mode (ps, fF)

set constraints_dir [file dirname [info script]]

# Core clock period
# The released block runs core_clk at 1.35 GHz (740.7 ps). A speed grade's
# functional constraints set core_clk_period to its own period and then read
# this file, so that every figure below that derives from the core period
# follows it: the core clock, its setup uncertainty, the bounds on every
# crossing into or out of core_clk, and the reset and scan port bounds.
if {![info exists core_clk_period]} {
  set core_clk_period 740.7
}

# Clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name phy_rx_clk -period 1241.2 [get_ports phy_rx_clk]
create_clock -name phy_tx_clk -period 1241.2 [get_ports phy_tx_clk]
create_clock -name afu_clk -period 1000 [get_ports afu_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty: setup 3% of each period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil($core_clk_period * 0.3) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -setup 37.3 [get_clocks {phy_rx_clk phy_tx_clk}]
set_clock_uncertainty -setup 30 [get_clocks afu_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode select
# Functional mode: the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# Every scan flop takes its D input, so the scan paths are not timed in this mode
set_case_analysis 0 [get_ports scan_en]
# scan_clk is idle in functional operation, and scan_mode blocks it at every root mux anyway
set_case_analysis 0 [get_ports scan_clk]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir derates.tcl]

source /opt/signoff/sdc.tcl

# PHY receive, timed at the clock pin
set phy_rx_inputs [get_ports {phy_rx_lane_data[*] phy_rx_lane_header[*] phy_rx_lane_valid[*]}]
set_input_delay -clock phy_rx_clk -max 500 $phy_rx_inputs
set_input_delay -clock phy_rx_clk -min 60 $phy_rx_inputs

# PHY transmit, timed at the clock pin
set phy_tx_outputs [get_ports {phy_tx_lane_data[*] phy_tx_lane_header[*]}]
set_output_delay -clock phy_tx_clk -max 560 $phy_tx_outputs
set_output_delay -clock phy_tx_clk -min -60 $phy_tx_outputs

# AFU, from the mean clock arrival at the registers
set afu_edge [at_mean_arrival afu_clk]
set afu_inputs [get_ports {afu_rx_* afu_tx_*} -filter "direction == input"]
set afu_outputs [get_ports {afu_rx_* afu_tx_*} -filter "direction == output"]
set_input_delay {*}$afu_edge -max 500 $afu_inputs
set_input_delay {*}$afu_edge -min 0 $afu_inputs
set_output_delay {*}$afu_edge -max 500 $afu_outputs
set_output_delay {*}$afu_edge -min 0 $afu_outputs

# Configuration port, from the mean clock arrival at the registers
set reg_edge [at_mean_arrival reg_clk]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$reg_edge -max 5000 $cfg_inputs
set_input_delay {*}$reg_edge -min 0 $cfg_inputs
set_output_delay {*}$reg_edge -max 5000 $cfg_outputs
set_output_delay {*}$reg_edge -min 0 $cfg_outputs

# Resets
set reset_inputs [get_ports {core_rst_n phy_rx_rst_n phy_tx_rst_n afu_rst_n reg_rst_n}]
# The reset pins are asynchronous and reach only the reset synchronizers' clear pins. Their assertion
# must land within one core_clk period, the shortest clock whose synchronizers they reach.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_clk_period
# Reset release is retimed by two flops in each domain, so the pins have no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# Clock-domain crossings
# Every crossing between two functional clocks passes a two-flop synchronizer, a Gray pointer or data
# held stable under a synchronized qualifier. Each is bounded by the shorter of the two periods, which
# is the core period for every crossing here, so a Gray pointer never skews by more than one
# destination cycle, nor by more than one core cycle when the core launches it on consecutive edges.
set_max_delay -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks core_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
# Core to the receive lanes: elastic FIFO read pointer, link flush and static lane settings.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_rx_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]
# Transmit FIFO read pointer and flush acknowledge back to the core.
set_max_delay -ignore_clock_latency -from [get_clocks phy_tx_clk] -to [get_clocks core_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]
# Core to the transmit lanes: transmit FIFO write pointer, link flush and static lane settings.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_tx_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]
# AFU to core: queue pointers and the flush acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks afu_clk] -to [get_clocks core_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks afu_clk] -to [get_clocks core_clk]
# Core to AFU: queue pointers and the link flush.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks afu_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afu_clk]
# Configuration request, address and write data into the core registers.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to the configuration port.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_clk_period
# The synchronizers take care of hold between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan ports
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
# The tester holds scan_in in functional operation, and scan_en keeps every scan input out of use,
# so scan_in is bounded to one core_clk period as the other asynchronous inputs are.
set_max_delay -ignore_clock_latency -from $scan_inputs $core_clk_period
# Held inputs have no hold relation to any clock.
set_false_path -hold -from $scan_inputs
# scan_out shows the last flop of each chain and is not sampled in functional operation; it is
# bounded to one core_clk period.
set_max_delay -ignore_clock_latency -to $scan_outputs $core_clk_period
# Unsampled outputs have no hold requirement.
set_false_path -hold -to $scan_outputs
