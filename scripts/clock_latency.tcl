# Clock arrival at every sink of the five trees, at every corner

source $::env(SCRIPTS_DIR)/open_layout.tcl

# Clock gates in shift
# The shift constraints hold scan_en at 1, and with SE at 1 a gate passes no
# rising edge in this timer. The case moves from the port to the scan flops'
# own enable pins, so that the registers behind the gates keep their clock.
if {$::env(TIMING_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

# The clock pins below a root net, found through buffers, inverters and
# clock gates, each with its kind. A gate is listed by its output pin and
# the registers behind it by their gate. Macro pins are found by master,
# because the SRAM views don't mark their cells as macros and their write
# clocks as register clocks.
proc tree_sinks {tree root_name} {
  set root [get_nets -quiet $root_name]
  if {$root eq ""} {
    error "no root net $root_name for $tree"
  }
  set sinks {}
  set seen [dict create [get_full_name $root] 1]
  set front [list [list $root ""]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net gate
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $::macro_masters} {
          lappend sinks [list $pin macro $gate]
          continue
        }
        if {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin register $gate]
          continue
        }
        set below $gate
        if {[string match ICG* $master]} {
          if {[get_property $pin lib_pin_name] ne "CLK"} {
            puts "OTHER\t$tree\t[get_full_name $pin]\t$master"
            continue
          }
          set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
          lappend sinks [list $output gate $gate]
          set below [get_full_name $output]
        } elseif {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
          puts "OTHER\t$tree\t[get_full_name $pin]\t$master"
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set child [get_nets -quiet -of_objects $output]
          if {$child ne "" && ![dict exists $seen [get_full_name $child]]} {
            dict set seen [get_full_name $child] 1
            lappend next [list $child $below]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

set corners $::env(CORNERS)
puts "CORNERS\t[join $corners \t]"

foreach clock [all_clocks] {
  puts "CLOCK\t[get_name $clock]\t[format %.3f [expr {[lindex [$clock waveform] 0] * 1e12}]]"
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts "REGISTER\t[get_name $clock]\t[get_full_name $pin]"
  }
}

# Sinks and their arrivals
# A gate's clock pin gets an arrival too, for the delay of the gate.
foreach tree $::env(TREES) root_name $::env(ROOT_NETS) {
  set sinks [tree_sinks $tree $root_name]
  puts "ROOT\t$tree\t$root_name\t[llength $sinks]"
  foreach sink $sinks {
    lassign $sink pin kind gate
    set name [get_full_name $pin]
    puts "SINK\t$tree\t$kind\t$name"
    if {$gate ne ""} {
      puts "BEHIND\t$tree\t$name\t$gate"
    }
    set pins [list $pin]
    if {$kind eq "gate"} {
      lappend pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    }
    foreach timed $pins {
      foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $timed]
        puts "ARRIVAL\t$corner\t[get_full_name $timed]\t[join [split [string trim $text] \n] { ; }]"
      }
    }
  }
}
puts "END"
