# weaver_tldl hand-off views: the timing model of one mode at one corner, or
# (HANDOFF_PART views) a mode's constraints, with the abstract and netlist
# beside the functional ones. The parts block_timing and view_timing time
# the ports of the routed block and of its timing model for the hand-off
# check.

set mode $::env(HANDOFF_MODE)
set part $::env(HANDOFF_PART)
set constraints [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]

# Port drivers
# The chip drives the ports with its own cells. Every part reads the
# constraints with set_driving_cell passed over: the model writer would
# count the BUFx2 driver into every arc, the clock ports' too, and the
# written constraints would name one library's cell for all corners.
proc ::set_driving_cell {args} {}

# Constraints for the port check
# The views hold no port budgets, clock uncertainty or path delays, since
# the chip gives its own. The check reads the constraints without them and
# times every port from a zero delay. Both sessions keep the derates: the
# model's setup and hold arcs already hold them, and its delay arcs
# (clock to output) are written without them and take the chip's derate,
# as they take it here.
proc read_check_constraints {constraints} {
  rename set_input_delay ::handoff_input_delay
  foreach command {set_input_delay set_output_delay set_clock_uncertainty set_max_delay} {
    proc ::$command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}

# Port timing, as records for scripts/check_handoff.py
# An output's arrival is read before any input has a delay, so that it
# comes from the clocks alone. Each input is then timed from each clock in
# turn, against that clock's own checks. Times are in ps from the clock
# edge at the block's pin.
proc write_port_timing {path with_latency} {
  set report [open $path w]
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts $report "CLOCK\t[get_name $clock]\t[get_property $clock period]\t[join $sources \t]"
    lappend clock_ports {*}$sources
  }
  set data_inputs {}
  foreach port [all_inputs] {
    puts $report "PORT\t[get_full_name $port]\tinput"
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }

  foreach port [all_outputs] {
    puts $report "PORT\t[get_full_name $port]\toutput"
    with_output_to_variable text [list report_arrival -digits 3 $port]
    puts $report "ARRIVAL\t[get_full_name $port]\t[join [split [string trim $text] \n] { ; }]"
  }

  set previous ""
  foreach clock [all_clocks] {
    if {$previous ne ""} {
      unset_input_delay -clock $previous $data_inputs
    }
    ::handoff_input_delay 0 -clock $clock $data_inputs
    set previous $clock
    foreach port $data_inputs {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max -group_path_count 1] {
          set arrival [expr {[$end data_arrival_time] * 1e12}]
          set required [expr {([$end data_required_time] - [$end target_clk_time]) * 1e12}]
          set margin [expr {[$end min_max] eq "max" ? $arrival - $required : $required - $arrival}]
          puts $report [format "CHECK\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s" [get_full_name $port] [get_name $clock] \
            $edge [$end check_role] [[$end target_clk_edge] transition] $margin [get_full_name [$end pin]]]
        }
      }
    }
    foreach end [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -group_path_count 1] {
      puts $report "FEEDTHROUGH\t[get_full_name [$end startpoint]]\t[get_full_name [$end pin]]"
    }
  }

  # Clock latency, with the derates as sign-off reads it and without them
  # as the model's clock tree paths give it. The timer gives a model's
  # clock pin no latency of its own, so the view's comes from its text.
  if {$with_latency} {
    foreach derates {derated plain} {
      if {$derates eq "plain"} {
        unset_timing_derate
      }
      foreach clock [all_clocks] {
        with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
        puts $report "LATENCY\t[get_name $clock]\t$derates\t[join [split [string trim $text] \n] { ; }]"
      }
    }
  }
  puts $report "END"
  close $report
}

# Timing model in the chip's place
# The view is read alone, as one cell under a wrapper with the block's
# ports.
if {$part eq "view_timing"} {
  set_thread_count $::env(PNR_THREADS)
  read_liberty $::env(HANDOFF_VIEW)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design weaver_tldl_view
  read_check_constraints $constraints
  write_port_timing $::env(HANDOFF_REPORT) 0
  puts "HANDOFF_CHECK_DONE"
  exit
}

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl

set corner $::env(PNR_CORNERS)
set out $::env(HANDOFF_DIR)

read_db $::env(PNR_DIR)/final.odb
read_spef $::env(PNR_DIR)/final_$corner.spef
set ::clock_tree_built 1

# Routed block for the check
if {$part eq "block_timing"} {
  read_check_constraints $constraints
  write_port_timing $::env(HANDOFF_REPORT) 1
  puts "HANDOFF_CHECK_DONE"
  exit
}

# Constraints of the mode, as the chip gets them
if {$part eq "views"} {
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
read_sdc $constraints
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name weaver_tldl_${mode}_$corner \
  -cell_name weaver_tldl $out/weaver_tldl_${mode}_$corner.lib
