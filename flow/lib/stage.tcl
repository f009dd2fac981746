# Stage database in and out

# Both modes are timed once the trees exist: func at the three corners of
# the session, shift at its own three scenes on the same libraries.
proc read_timing_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set_propagated_clock [all_clocks]

  # The shift scenes come first, since the port budgets of the shift
  # constraints are read from its clock arrivals
  set_mode shift
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner {SS TT FF} {
    if {"shift_$corner" in $scenes} {
      continue
    }
    set libraries {}
    foreach library [get_libs *] {
      set name [get_name $library]
      if {[string match *_${corner}_* $name] || [string match fake* $name]} {
        lappend libraries $name
      }
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  free_gate_test_enables
  set_mode func
}

# The shift constraints hold scan_en at 1, and the timer then passes no
# rising edge through a clock gate whose SE is held at 1, so the registers
# behind the gates would go untimed in shift and their hold would not be
# repaired. In the layout's shift scenes the case moves from the port to the
# scan flops' own enable pins, and the gates' SE pins stay free.
proc free_gate_test_enables {} {
  set scan_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_enables [$inst getName]/SE
    }
  }
  unset_case_analysis [get_ports $::scan_enable_port]
  set_case_analysis 1 [get_pins $scan_enables]
}

proc open_stage {name} {
  read_db $::env(PNR_DIR)/$name.odb
  if {$name ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_timing_modes
  set_wire_values $::env(FLOW_HOME)/platforms/asap7
}

proc save_stage {name} {
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
  write_verilog $::env(PNR_DIR)/$name.v
}
