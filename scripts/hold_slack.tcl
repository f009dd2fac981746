# Worst hold slack of one mode at one corner

source $::env(SCRIPTS_DIR)/open_layout.tcl

# Clock gates in shift
# The shift constraints hold scan_en at 1, and with SE at 1 a gate passes no
# rising edge in this timer, so hold into the registers behind it would go
# unseen. The case moves from the port to the scan flops' own enable pins.
if {$::env(TIMING_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

set corner $::env(HOLD_CORNER)
puts "CLOCKS\t[lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Slacks come back in seconds. Each search frees the paths of the one
# before, so the worst path is read out before the count of failing ends.
set worst [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
  puts "HOLD\t$corner\tnone"
} else {
  set path [lindex $worst 0]
  set slack [format %.2f [expr {[$path slack] * 1e12}]]
  set endpoint [get_full_name [$path pin]]
  set failing [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  puts "HOLD\t$corner\t$slack\t$endpoint\t[llength $failing]"
}

# Registers without a clock
# A flop is timed only where the edge that it samples on reaches its clock
# pin. Spare flops have their clock pins tied low until an ECO takes them.
set timed 0
set untimed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match spare_* [get_full_name $cell]]} {
    continue
  }
  set edge [expr {[string match DFFL* [get_property $cell ref_name]] ? "fall" : "rise"}]
  if {[get_property $pin arrival_max_$edge] eq "-INF"} {
    lappend untimed [get_full_name $pin]
  } else {
    incr timed
  }
}
puts "REGISTERS\t$timed\t[llength $untimed]\t[lindex $untimed 0]"
puts "END"
