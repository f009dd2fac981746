# weaver_tldl placement: scan swap, global and detailed placement, first repair

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/gates.tcl

open_stage floorplan
set_dont_use $dont_use_cells

# Scan flops
swap_scan_flops $synchronizer_stages $scan_enable_port
global_connect

# Global placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Clock roots beside their pins
# Each tree starts at the mux that picks the functional or the scan clock.
# The placer puts it at the centre of its sinks, so it goes back to the
# clock's pin, where the tree is planned to start.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock {core_clk phy_rx_clk phy_tx_clk afu_clk reg_clk} {
  set net [$block findNet u_${clock}_mux.clk_out]
  if {$net eq "NULL"} {
    error "no root net u_${clock}_mux.clk_out"
  }
  set root [[$net getFirstOutput] getInst]
  set pin [[$block findBTerm $clock] getBBox]
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $root setLocation $x $y
}

# Clock gates at the centres of their banks
place_gates_at_banks

source $::env(FLOW_DIR)/weaver_tldl/spares.tcl

# Scan chains by location
stitch_scan_chains $scan_clock_nets $chain_inputs $chain_outputs $scan_lockup_cell
write_scan_chains $scan_clock_nets $chain_inputs $chain_outputs $::env(PNR_DIR)/scan_chains.txt

# Port buffers
buffer_bare_ports $port_buffer $clock_port_buffer {core_clk phy_rx_clk phy_tx_clk afu_clk reg_clk} scan_clk

# Repair and legalization
# Each tied input gets its own tie cell beside it, in place of buffer trees
# behind a few shared ones (the write masks of the macros alone are 1,664
# pins held at 1).
repair_tie_fanout
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

# Timing at the slow corner
set report $::env(PNR_DIR)/place_timing.rpt
report_design_area > $report
report_checks -corner SS -path_delay max -group_path_count 1 -format end >> $report
report_checks -corner SS -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
