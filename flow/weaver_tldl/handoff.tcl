# weaver_tldl hand-off views: the timing model of one mode at one corner, or
# (HANDOFF_PART views) a mode's constraints, with the abstract and netlist
# beside the functional ones

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl

set corner $::env(PNR_CORNERS)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

read_db $::env(PNR_DIR)/final.odb
read_spef $::env(PNR_DIR)/final_$corner.spef
set ::clock_tree_built 1
set constraints [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]

# Constraints of the mode, as the chip gets them
if {$::env(HANDOFF_PART) eq "views"} {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $out/weaver_tldl_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef $out/weaver_tldl.lef
    write_verilog $out/weaver_tldl.v
  }
  exit
}

# Timing model
# The ports' drivers belong to the chip, and a driving cell would be counted
# into every arc of the block's view, so the constraints are read with
# set_driving_cell passed over.
proc set_driving_cell {args} {}
read_sdc $constraints
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name weaver_tldl_${mode}_$corner \
  -cell_name weaver_tldl $out/weaver_tldl_${mode}_$corner.lib
