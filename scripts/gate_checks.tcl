# Report: worst clock-gating setup and hold slack at the gates' ENA pins, at
# each corner, in func. It judges nothing: sign-off's slack check times these
# checks with every other endpoint. Environment as for scripts/hold_slack.tcl
# (LAYOUT_DEF, SDC_FILE, TIMING_MODE=func, SPEF_FILES, CLOCK_TREE_BUILT=1,
# FLOW_SETUP, SCRIPTS_DIR, PNR_THREADS), run as openroad -exit.

source $::env(SCRIPTS_DIR)/open_layout.tcl
set enas [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
puts "GATES [llength $enas]"
foreach scene {SS TT FF} {
  foreach kind {max min} {
    set worst 1e9
    set at ""
    foreach pin $enas {
      set paths [find_timing_paths -path_delay $kind -scenes $scene -to $pin -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "NOPATH $scene $kind [get_full_name $pin]"
        continue
      }
      set slack [expr {[[lindex $paths 0] slack] * 1e12}]
      if {$slack < $worst} {
        set worst $slack
        set at [get_full_name $pin]
      }
    }
    puts [format "GATECHECK %s %s %.1f %s" $scene $kind $worst $at]
  }
}
