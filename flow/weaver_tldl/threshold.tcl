# weaver_tldl speed grade: threshold assignment on the released routed layout
#
# A speed grade starts from the released block's routed database. Its setup
# misses are first cut by moving cells on the failing paths to a faster
# threshold class of the same footprint, which leaves every cell where it
# stands and every wire as routed, so the released parasitics still hold.
# The grade's ECO stage then repairs what is left, and hold, on that
# database. Environment: BASE_PNR_DIR, the released layout's folder.

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl

# The repair aims 10 ps past the period, for sign-off's timer, which read the
# released layout up to 8 ps apart from the router's own.
set threshold_setup_margin 10

set base $::env(BASE_PNR_DIR)
read_db $base/route.odb
set ::clock_tree_built 1
read_timing_modes
set_wire_values $platform
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $base/route_SS.spef
report_stage_timing $::env(PNR_DIR)/threshold_before

# Threshold swaps only: no cell is sized, moved, added or removed
repair_timing -setup -sequence vt_swap -setup_margin $threshold_setup_margin -skip_cell_moves \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

report_stage_timing $::env(PNR_DIR)/threshold
save_stage route
foreach corner {SS TT FF} {
  file copy -force $base/route_$corner.spef $::env(PNR_DIR)/route_$corner.spef
}
