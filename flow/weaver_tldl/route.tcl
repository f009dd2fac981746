# weaver_tldl routing: global route, repair, detailed route

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl

open_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set report $::env(PNR_DIR)/route_global_timing.rpt
file delete $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report

# Repair on global routes
global_route -start_incremental
repair_design
unset_dont_use $hold_delay_cells
repair_timing -setup -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $report
}

# Antennas
# The platform's technology LEF has no antenna rules, so this only confirms
# that nothing needs a diode.
check_antennas -report_file $::env(PNR_DIR)/route_antennas.rpt

# Detailed route
detailed_route -output_drc $::env(PNR_DIR)/route_drc.rpt -verbose 1

save_stage route

# Parasitics
# The platform has one set of extraction rules, so the three corners'
# files differ only in name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $::env(PNR_DIR)/route_$corner.spef
}
