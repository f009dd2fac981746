# Gated tree case, functional mode (ps)

create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name phy_rx_clk -period 1241.2 [get_ports phy_rx_clk]
create_clock -name phy_tx_clk -period 1241.2 [get_ports phy_tx_clk]
create_clock -name afu_clk -period 1000 [get_ports afu_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group core_clk -group phy_rx_clk -group phy_tx_clk -group afu_clk -group reg_clk
set_clock_uncertainty -hold 10 [all_clocks]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports {bank_enable data_in}]
