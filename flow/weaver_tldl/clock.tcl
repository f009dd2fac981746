# weaver_tldl clock trees: five trees from the root muxes, macro clock taps

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/clock.tcl

open_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock pins off the register trees
# The tree builder would balance the macros against the registers; they are
# hung back after it, ahead of their registers.
set detached [detach_macro_clock_pins]
puts "clock: [llength $detached] macro clock pins detached"

# Trees
# LVT buffers build the trees, with SLVT kept in reserve. The root levels
# take a non-default rule of double spacing. Options that only the router's
# own tree builder knows (a skew bound, for one) come from the tool include.
set tool_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
  set tool_options $::env(PNR_CTS_OPTIONS)
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -balance_levels -apply_ndr root_only {*}$tool_options
set_propagated_clock [all_clocks]

# Macro clocks one buffer level ahead of the registers
hang_macro_clock_pins $detached 1
repair_clock_nets

# Port delays from the built trees
# The AFU and configuration budgets count from the mean clock arrival at
# their registers, which the constraints read once the trees exist.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair and legalization
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage cts

# Trees and timing at the slow corner
set report $::env(PNR_DIR)/cts_timing.rpt
report_clock_skew -corner SS -digits 1 > $report
report_clock_skew -hold -corner FF -digits 1 >> $report
report_checks -corner SS -path_delay max -group_path_count 1 -format end >> $report
report_checks -corner FF -path_delay min -group_path_count 1 -format end >> $report
report_checks -corner SS -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
