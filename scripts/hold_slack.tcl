# Worst hold slack of one mode at one corner

source $::env(SCRIPTS_DIR)/open_layout.tcl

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
puts "END"
