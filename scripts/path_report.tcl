# Setup paths of one layout stage at SS in functional mode, for the path classes
# (scripts/path_classes.py). Environment: FLOW_DIR, PNR_THREADS, LAYOUT (a stage's
# .odb), SPEF (its SS parasitics, or empty for the placement estimate), SDC_FILE,
# REPORT (output) and PATHS (endpoints to report).

set ::env(PNR_CORNERS) SS
source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
read_db $::env(LAYOUT)
set_wire_values $platform
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set out $::env(REPORT)
file delete $out
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin} -digits 1 >> $out
report_wns -digits 1 >> $out
report_tns -digits 1 >> $out
