# Gated tree case, scan shift (ps)

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk phy_rx_clk phy_tx_clk afu_clk reg_clk}]
set_input_delay 0 -clock scan_clk [get_ports {scan_in[0]}]
