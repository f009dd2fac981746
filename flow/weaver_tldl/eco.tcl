# weaver_tldl ECO on the routed database: timing repair on extracted
# parasitics, incremental routing, fill, final views

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl

open_stage route
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(PNR_DIR)/route_SS.spef
report_stage_timing $::env(PNR_DIR)/route

# Repair
# Only new and resized cells may move, so the routes of the rest stay.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Long clock branches
# Repair leaves clock nets alone, so a tap hung far along a trunk net can
# pass the slew limit at its input once routed. Such a pin gets a buffer
# halfway to the nearest other pin of its net, and the net is routed again.
set_mode func
set dbu [$block getDbUnitsPerMicron]
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $clock_branch_slew} {
      lappend branches [list $iterm $pin $slew]
    }
  }
}
foreach item $branches {
  lassign $item iterm pin slew
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set nearest 1e18
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set location [list [expr {($x + $other_x) / 2.0 / $dbu}] [expr {($y + $other_y) / 2.0 / $dbu}]]
    }
  }
  insert_buffer -buffer_cell $clock_branch_buffer -load_pins [list $pin] -location $location \
    -buffer_name clock_branch -net_name clock_branch
  puts [format "clock branch: %s at %.1f ps on %s, buffered at %.1f %.1f" [get_full_name $pin] $slew \
    [$net getName] {*}$location]
}
puts "clock branches: [llength $branches] buffered"

# Both modes hold scan_en and scan_mode by case analysis, so repair passes
# their nets by, while sign-off still holds them to the slew limit. They
# are freed in both for a design repair on the extracted routes.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports [list $scan_enable_port scan_mode]]
}
set_mode func
repair_design
read_timing_modes

unset_dont_use $hold_delay_cells
repair_timing -setup -hold -hold_margin $hold_margin -skip_cell_moves
set_dont_use $hold_delay_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(PNR_DIR)/final_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_scan_chains $scan_clock_nets $chain_inputs $chain_outputs $::env(PNR_DIR)/scan_chains.txt

# Parasitics and timing
# The platform has one set of extraction rules, so the three corners'
# files differ only in name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $::env(PNR_DIR)/final_$corner.spef
}
read_spef $::env(PNR_DIR)/final_SS.spef
report_stage_timing $::env(PNR_DIR)/final
report_macro_clock_leads $scan_clock_nets $::env(PNR_DIR)/final_macro_leads.rpt
